#!/usr/bin/env python3
"""A block's LEF abstract against its GDS, and sign-off's macros item on a wrapper that places it."""

import argparse
import json
import re

import klayout.db as db

from checklib import CheckError, exit_with, read_text, run_check

SUPPLY = ("POWER", "GROUND")
LISTED = 10


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}  # name: {"use": USE, "shapes": [(layer, x1, y1, x2, y2)]}
        self.obstructions = []  # (layer, x1, y1, x2, y2)


def read_lef(path):
    """One macro of a LEF file, read line by line.

    Any statement that is not handled here stops the check, so that a shape
    written in a form that this reader does not handle (a polygon, a via, an
    offset origin) can never be skipped."""
    macro = None
    context = []
    layer = None
    pin = None
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        keyword = words[0]
        where = context[-1] if context else "library"

        def unread():
            raise CheckError(f"{path}:{number}: cannot read '{raw.strip()}' in {where}")

        if where == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if line == "UNITS":
                context.append("units")
            elif keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise CheckError(f"{path}:{number}: a second macro {words[1]}; one is expected")
                macro = Macro(words[1])
                context.append("macro")
            elif line == "END LIBRARY":
                context.append("end")
            else:
                unread()
        elif where == "units":
            if re.fullmatch(r"DATABASE MICRONS \d+ ;", " ".join(words)):
                continue
            if line == "END UNITS":
                context.pop()
            else:
                unread()
        elif where == "macro":
            if keyword == "CLASS" and words[-1] == ";":
                continue
            if keyword == "SYMMETRY" and words[-1] == ";":
                continue
            if keyword == "FOREIGN" and words[1:] in ([macro.name, ";"], [macro.name, "0", "0", ";"]):
                continue
            if keyword == "ORIGIN" and words[1:] == ["0", "0", ";"]:
                continue
            size = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", " ".join(words))
            if size:
                macro.size = (float(size.group(1)), float(size.group(2)))
            elif keyword == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in macro.pins:
                    raise CheckError(f"{path}:{number}: pin {pin} is given twice")
                macro.pins[pin] = {"use": "SIGNAL", "shapes": []}
                context.append("pin")
            elif line == "OBS":
                layer = None
                context.append("obs")
            elif keyword == "END" and words[1:] == [macro.name]:
                context.pop()
            else:
                unread()
        elif where == "pin":
            if keyword in ("DIRECTION", "SHAPE") and words[-1] == ";" or keyword.startswith("ANTENNA"):
                continue
            if keyword == "USE" and len(words) == 3:
                macro.pins[pin]["use"] = words[1]
            elif line == "PORT":
                layer = None
                context.append("port")
            elif keyword == "END" and words[1:] == [pin]:
                context.pop()
            else:
                unread()
        elif where in ("port", "obs"):
            rect = re.fullmatch(r"RECT (?:MASK \d+ )?(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", " ".join(words))
            if keyword == "LAYER" and words[2:] == [";"]:
                layer = words[1]
            elif rect and layer:
                shape = (layer, *(float(value) for value in rect.groups()))
                if where == "port":
                    macro.pins[pin]["shapes"].append(shape)
                else:
                    macro.obstructions.append(shape)
            elif line == "END":
                context.pop()
            else:
                unread()
        else:
            unread()
    if macro is None:
        raise CheckError(f"{path}: no MACRO")
    if context not in ([], ["end"]):
        raise CheckError(f"{path}: ends inside {context[-1]}")
    if macro.size is None:
        raise CheckError(f"{path}: macro {macro.name} has no SIZE")
    for name, entry in macro.pins.items():
        if not entry["shapes"]:
            raise CheckError(f"{path}: pin {name} has no shape")
    return macro


# GDS

def read_layer_map(path):
    """GDS layer and datatype of each layer name in a KLayout technology file."""
    pairs = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", read_text(path))
    if not pairs:
        raise CheckError(f"{path}: no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


class Gds:
    def __init__(self, path, cell_name, layer_map):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.cell = self.layout.cell(cell_name)
        if self.cell is None:
            raise CheckError(f"{path} has no cell {cell_name}")
        self.layer_map = layer_map

    def index(self, name):
        if name not in self.layer_map:
            raise CheckError(f"the layer map has no {name}")
        return self.layout.find_layer(*self.layer_map[name])

    def own(self, name):
        """Shapes of the cell itself on one layer, without its children."""
        index = self.index(name)
        region = db.Region()
        if index is not None:
            region.insert(self.cell.shapes(index))
        return region

    def flat(self, name):
        index = self.index(name)
        if index is None:
            return db.Region()
        return db.Region(self.cell.begin_shapes_rec(index))

    def labels(self, name):
        index = self.index(name)
        if index is None:
            return []
        return [(shape.text_string, shape.text_pos) for shape in self.cell.shapes(index).each(db.Shapes.STexts)]

    def box(self, x1, y1, x2, y2):
        dbu = self.layout.dbu
        return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    def microns(self, point):
        return f"({point.x * self.layout.dbu:.3f}, {point.y * self.layout.dbu:.3f})"


def listed(faults, what):
    """One failure line for a group of faults, with the first few named."""
    if not faults:
        return []
    more = f" and {len(faults) - LISTED} more" if len(faults) > LISTED else ""
    return [f"{len(faults)} {what}: " + "; ".join(faults[:LISTED]) + more]


def uncovered_shapes(gds, pins, metal_of):
    """Pin shapes of the LEF that the GDS metal given by metal_of(layer) does not cover whole."""
    found = []
    for layer in sorted({shape[0] for entry in pins.values() for shape in entry["shapes"]}):
        owners = {}
        for name, entry in pins.items():
            for shape_layer, *corners in entry["shapes"]:
                if shape_layer == layer:
                    owners.setdefault(gds.box(*corners), []).append((name, corners))
        shapes = db.Region()
        shapes.merged_semantics = False
        for box in owners:
            shapes.insert(box)
        bare = shapes - metal_of(layer)
        for polygon in shapes.overlapping(bare).each():
            for name, corners in owners[polygon.bbox()]:
                found.append(f"{name} on {layer} at {corners}")
    return sorted(found)


def compare(macro, gds):
    failures, notes = [], []
    signals = {name: entry for name, entry in macro.pins.items() if entry["use"] not in SUPPLY}
    supplies = {name: entry for name, entry in macro.pins.items() if entry["use"] in SUPPLY}
    notes.append(f"{macro.name}: {len(signals)} signal pins and {len(supplies)} supply pins in the LEF")

    # Outline
    outline = gds.box(0, 0, *macro.size)
    die = gds.own("DIEAREA")
    if die.is_empty():
        failures.append("the GDS has no outline shape on DIEAREA")
    elif die.bbox() != outline:
        failures.append(f"the GDS outline {die.bbox()} differs from the LEF size {macro.size[0]} x {macro.size[1]} um")

    # Signal pins: a pin shape and a label of the pin's name on the same layer
    metals = sorted((name for name in gds.layer_map if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
    labels = {layer: gds.labels(f"{layer}.LABEL") for layer in metals}
    named = {}
    for layer in metals:
        for text, point in labels[layer]:
            named.setdefault((text, layer), []).append(point)
    uncovered = uncovered_shapes(gds, signals, lambda layer: gds.own(f"{layer}.PIN"))
    failures += listed(uncovered, "LEF signal pin shapes with no GDS pin shape under them")
    unlabelled = []
    for name, entry in signals.items():
        for layer, *corners in entry["shapes"]:
            box = gds.box(*corners)
            if not any(box.contains(point) for point in named.get((name, layer), [])):
                unlabelled.append(f"{name} on {layer} at {corners}")
    failures += listed(unlabelled, "LEF signal pin shapes with no GDS label of their name")

    # Every label on a metal layer belongs to a LEF pin shape of its name
    strays = []
    for layer in metals:
        for text, point in labels[layer]:
            boxes = [gds.box(*corners) for shape_layer, *corners in macro.pins.get(text, {}).get("shapes", [])
                     if shape_layer == layer]
            if not any(box.contains(point) for box in boxes):
                strays.append(f"{text} on {layer} at {gds.microns(point)}")
    failures += listed(strays, "GDS labels with no LEF pin shape of their name")

    # Supply pins: drawn metal under every shape, and a label on at least one
    for name, entry in supplies.items():
        missing = uncovered_shapes(gds, {name: entry}, lambda layer: gds.own(layer) + gds.own(f"{layer}.PIN"))
        failures += listed(missing, f"{name} shapes with no GDS metal under them")
        found = any(gds.box(*corners).contains(point)
                    for layer, *corners in entry["shapes"] for point in named.get((name, layer), []))
        if not found:
            failures.append(f"no GDS label {name} on a shape of the LEF pin {name}")

    # Metal that the LEF leaves open
    # Layers that the obstructions cover whole hide nothing, so only the open
    # ones are compared, the GDS's metal inside the outline against the LEF's
    # pins and obstructions.
    for layer in metals:
        given = db.Region()
        obstructed = db.Region()
        for shape_layer, *corners in macro.obstructions:
            if shape_layer == layer:
                obstructed.insert(gds.box(*corners))
        given += obstructed
        for entry in macro.pins.values():
            for shape_layer, *corners in entry["shapes"]:
                if shape_layer == layer:
                    given.insert(gds.box(*corners))
        if (db.Region(outline) - obstructed).is_empty():
            continue
        metal = (gds.flat(layer) + gds.flat(f"{layer}.PIN")) & db.Region(outline)
        bare = (metal - given).merged()
        if not bare.is_empty():
            first = next(iter(bare.each())).bbox()
            failures.append(f"{layer}: {bare.count()} pieces of GDS metal outside every LEF pin and obstruction, "
                            f"the first at {gds.microns(first.p1)} to {gds.microns(first.p2)}")
        else:
            notes.append(f"{layer}: every GDS shape lies under a LEF pin or obstruction")

    checked = sum(len(entry["shapes"]) for entry in signals.values())
    layers = sorted({shape[0] for entry in signals.values() for shape in entry["shapes"]})
    notes.append(f"{checked} signal pin shapes on {', '.join(layers)} compared with the GDS pins and labels")
    return failures, notes


# Sign-off's verdict on the wrapper
# The macros item passes with nothing compared when the [[macro]] entry names
# another master than the one placed, so the items for this macro must be
# there as well as the verdict.

def macros_item(path, macro_name):
    try:
        report = json.loads(read_text(path))
        item = report["checks"]["macros"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path} has no macros item")
    failures = []
    if item.get("status") != "pass":
        failed = [entry["text"] for entry in item.get("items", []) if entry.get("status") != "pass"]
        failures.append(f"sign-off's macros item is {item.get('status')}: " + "; ".join(failed))
    names = {entry.get("name") for entry in item.get("items", [])}
    for part in ("supply", "lef", "liberty", "model"):
        if f"{part}/{macro_name}" not in names:
            failures.append(f"sign-off's macros item has no {part}/{macro_name}")
    passed = sum(entry.get("status") == "pass" for entry in item.get("items", []))
    return failures, [f"sign-off macros on the wrapper: {passed} of {len(item.get('items', []))} items passed"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--gds", required=True, help="the block's layout")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--signoff-report", help="report.json of sign-off's macros item on the wrapper")
    parser.add_argument("--name", default="abstract-pins")
    args = parser.parse_args()

    def body():
        macro = read_lef(args.lef)
        gds = Gds(args.gds, macro.name, read_layer_map(args.lyt))
        failures, notes = compare(macro, gds)
        if args.signoff_report:
            more_failures, more_notes = macros_item(args.signoff_report, macro.name)
            failures, notes = more_failures + failures, more_notes + notes
        return failures, notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
