#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan targets of the plan."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


def parse_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    design = {"components": {}, "pins": {}, "rows": 0, "blockages": []}

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError("no UNITS line")
    scale = float(units.group(1))
    design["scale"] = scale

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise CheckError("no DIEAREA")
    design["die"] = [int(value) / scale for value in die.groups()]

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("no COMPONENTS section")
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        words = entry.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4), place.group(1))
        else:
            location = None
        design["components"][name] = (master, location)

    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError("no PINS section")
    for entry in section.group(2).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            cls = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), cls.group(1) if cls else "")
    return sizes


def edge_of(location, die, tolerance=1.0):
    x, y = location
    x0, y0, x1, y1 = die
    if abs(y - y0) <= tolerance:
        return "south"
    if abs(y - y1) <= tolerance:
        return "north"
    if abs(x - x0) <= tolerance:
        return "west"
    if abs(x - x1) <= tolerance:
        return "east"
    return "inside"


def read_rules(path):
    rules = {"pin_edge": [], "macro": [], "settings": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "pin_edge" and len(words) == 3:
            rules["pin_edge"].append((words[1], words[2]))
        elif words[0] == "macro" and len(words) == 4:
            rules["macro"].append((words[1], words[2], words[3]))
        elif words[0] == "pin_at_middle" and len(words) == 4:
            rules.setdefault("pin_at_middle", []).append((words[1], words[2], float(words[3])))
        elif words[0] in ("utilization", "halo_um", "chains", "max_chain_flops", "aspect",
                          "max_layer", "flow_file", "width_minus_twice_height_um"):
            rules["settings"][words[0]] = words[1:]
        else:
            raise CheckError(f"{path}:{number}: cannot read rule '{line}'")
    return rules


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def check(design, sizes, rules, chains_path, legal, start):
    failures = []
    notes = []
    settings = rules["settings"]
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0

    # outline
    if "aspect" in settings:
        aspect, tolerance = float(settings["aspect"][0]), float(settings["aspect"][1])
        if abs(width / height - aspect) > tolerance:
            failures.append(f"outline {width:.1f} x {height:.1f} um has aspect {width / height:.3f}, target {aspect} +- {tolerance}")
        notes.append(f"outline {width:.2f} x {height:.2f} um")

    if "width_minus_twice_height_um" in settings:
        target, tolerance = (float(v) for v in settings["width_minus_twice_height_um"])
        if abs(width - 2 * height - target) > tolerance:
            failures.append(f"width {width:.2f} um is {width - 2 * height:.2f} um over twice the height, target {target} +- {tolerance}")

    # macros: placed, inside, orientation, halo kept clear of cells
    macro_boxes = []
    cell_boxes = []
    unplaced = []
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            raise CheckError(f"no LEF size for master {master} of {name}")
        if location is None:
            unplaced.append(name)
            continue
        w, h, cls = sizes[master]
        x, y, orient, _ = location
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if cls == "BLOCK":
            macro_boxes.append((name, master, orient, box))
        else:
            cell_boxes.append((name, master, box))
    if unplaced:
        failures.append(f"{len(unplaced)} instances unplaced, e.g. {unplaced[0]}")

    for pattern, master, orient in rules["macro"]:
        found = [m for m in macro_boxes if glob_match(pattern, m[0])]
        if not found:
            failures.append(f"macro rule {pattern}: no macro matches")
        for name, actual_master, actual_orient, box in found:
            if actual_master != master:
                failures.append(f"{name}: master {actual_master}, expected {master}")
            if actual_orient != orient:
                failures.append(f"{name}: orientation {actual_orient}, expected {orient}")
    for name, master, orient, box in macro_boxes:
        if box[0] < x0 - 1e-3 or box[1] < y0 - 1e-3 or box[2] > x1 + 1e-3 or box[3] > y1 + 1e-3:
            failures.append(f"{name}: outside the die")

    halo = float(settings.get("halo_um", ["0"])[0])
    if halo > 0:
        # rows are cut out of every macro's keep-out
        row_height = 0.27
        for name, master, orient, box in macro_boxes:
            grown = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
            for site, x, y, length in design["rows"]:
                if x < grown[2] and x + length > grown[0] and y < grown[3] and y + row_height > grown[1]:
                    failures.append(f"a row at y {y:.3f} runs into the {halo} um keep-out of {name}")
                    break
        if not design["rows"]:
            failures.append("no rows in the layout")

    if halo > 0 and legal:
        intruders = 0
        example = None
        for name, master, orient, box in macro_boxes:
            grown = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
            for cell, cell_master, cell_box in cell_boxes:
                if "TAPCELL" in cell_master or "FILLER" in cell_master.upper():
                    continue
                if cell_box[0] < grown[2] and cell_box[2] > grown[0] and cell_box[1] < grown[3] and cell_box[3] > grown[1]:
                    intruders += 1
                    example = example or f"{cell} in the keep-out of {name}"
        if intruders:
            failures.append(f"{intruders} cells inside the {halo} um keep-out of macros, e.g. {example}")

    # starting utilization of the placeable area, from the floorplan
    if "utilization" in settings:
        cell_boxes_start = []
        for name, (master, location) in start["components"].items():
            if master not in sizes:
                raise CheckError(f"no LEF size for master {master} of {name}")
            if sizes[master][2] == "BLOCK":
                continue
            w, h, _ = sizes[master]
            cell_boxes_start.append((name, master, (0, 0, w, h)))
        target, tolerance = float(settings["utilization"][0]), float(settings["utilization"][1])
        cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, m, b in cell_boxes_start
                        if "FILLER" not in m.upper() and "DECAP" not in m.upper())
        blocked = sum((b[2] - b[0] + 2 * halo) * (b[3] - b[1] + 2 * halo) for _, _, _, b in macro_boxes)
        rows = start["rows"]
        if not rows:
            raise CheckError("no rows to give the core area")
        core_width = max(x + length for _, x, _, length in rows) - min(x for _, x, _, _ in rows)
        core_height = max(y for _, _, y, _ in rows) + 0.27 - min(y for _, _, y, _ in rows)
        placeable = core_width * core_height - blocked
        utilization = 100.0 * cell_area / placeable
        notes.append(f"utilization {utilization:.1f}% of {placeable:.0f} um2 placeable")
        if abs(utilization - target) > tolerance:
            failures.append(f"utilization {utilization:.1f}%, target {target}% +- {tolerance}")

    # pins by edge
    for pattern, edge in rules["pin_edge"]:
        matched = [n for n in design["pins"] if glob_match(pattern, n)
                   and design["pins"][n]["use"] not in ("POWER", "GROUND")]
        if not matched:
            failures.append(f"pin rule {pattern}: no pin matches")
        for name in matched:
            pin = design["pins"][name]
            if pin["location"] is None:
                failures.append(f"pin {name} unplaced")
                continue
            actual = edge_of(pin["location"], design["die"])
            if actual != edge:
                failures.append(f"pin {name} on the {actual} edge, expected {edge}")

    for name, edge, tolerance in rules.get("pin_at_middle", []):
        pin = design["pins"].get(name)
        if pin is None or pin["location"] is None:
            failures.append(f"pin {name} missing or unplaced")
            continue
        middle = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        along = pin["location"][0] if edge in ("north", "south") else pin["location"][1]
        if edge_of(pin["location"], design["die"]) != edge or abs(along - middle) > tolerance:
            failures.append(f"pin {name} at {pin['location']}, expected at the middle of the {edge} edge +- {tolerance} um")

    # pin layers
    if "max_layer" in settings:
        limit = int(settings["max_layer"][0].lstrip("M"))
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["layer"] and pin["layer"].startswith("M") and int(pin["layer"][1:]) > limit:
                failures.append(f"pin {name} on {pin['layer']}, above M{limit}")

    # routing layer setting of the flow
    if "flow_file" in settings:
        path, pattern = settings["flow_file"][0], " ".join(settings["flow_file"][1:])
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        if not re.search(pattern, text):
            failures.append(f"{path}: no line matches '{pattern}'")

    # scan chains
    if "chains" in settings:
        expected = int(settings["chains"][0])
        limit = int(settings.get("max_chain_flops", ["1000"])[0])
        chains = {}
        placed_names = {name.replace("\\", "") for name in design["components"]}
        try:
            lines = open(chains_path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {chains_path}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 3 or not words[1].isdigit():
                raise CheckError(f"{chains_path}:{number}: cannot read '{line}'")
            chains.setdefault(words[0], []).append(words[2])
        if len(chains) != expected:
            failures.append(f"{len(chains)} scan chains, expected {expected}")
        for chain, flops in chains.items():
            if len(flops) > limit:
                failures.append(f"chain {chain} has {len(flops)} flops, limit {limit}")
            missing = [f for f in flops if f not in placed_names]
            if missing:
                failures.append(f"chain {chain}: {len(missing)} flops not in the layout, e.g. {missing[0]}")
        notes.append("chains " + " ".join(f"{c}:{len(f)}" for c, f in sorted(chains.items())))
    return failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", default=[])
    parser.add_argument("--rules", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--floorplan-def", help="layout at the floorplan, for the starting utilization")
    parser.add_argument("--legal", action="store_true", help="cells are legalized, so hold them to the keep-outs too")
    args = parser.parse_args()
    try:
        design = parse_def(args.def_path)
        sizes = read_lef_sizes(args.lef)
        rules = read_rules(args.rules)
        if "chains" in rules["settings"] and not args.chains:
            raise CheckError("the rules ask for scan chains but no chain file was given")
        start = parse_def(args.floorplan_def) if args.floorplan_def else design
        failures, notes = check(design, sizes, rules, args.chains, args.legal, start)
    except CheckError as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        return 2
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
