#!/usr/bin/env python3
"""Channels around the top's partitions and the outline ratio of the die."""

import argparse
import re

from checklib import CheckError, Def, exit_with, lef_macros, placed_box, run_check

SIDES = ("west", "east", "south", "north")


def pin_side(macro):
    """Edge of the unplaced macro that its signal pins sit on."""
    width, height = macro["size"]
    centres = []
    for layer, boxes in macro["pin_shapes"].items():
        for x1, y1, x2, y2 in boxes:
            centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
    if not centres:
        raise CheckError("the partition's LEF has no pin shapes")
    distances = {
        "west": sum(x for x, _ in centres), "east": sum(width - x for x, _ in centres),
        "south": sum(y for _, y in centres), "north": sum(height - y for _, y in centres),
    }
    return min(distances, key=distances.get)


def placed_side(side, orientation):
    flips = {"N": {}, "FS": {"south": "north", "north": "south"},
             "FN": {"west": "east", "east": "west"},
             "S": {"south": "north", "north": "south", "west": "east", "east": "west"}}
    if orientation not in flips:
        raise CheckError(f"orientation {orientation} of a partition is not handled")
    return flips[orientation].get(side, side)


def gap(box, other, side):
    """Distance from box to other across one side, or None where they do not face."""
    x1, y1, x2, y2 = box
    ox1, oy1, ox2, oy2 = other
    if side in ("west", "east"):
        if min(y2, oy2) <= max(y1, oy1):
            return None
        distance = x1 - ox2 if side == "west" else ox1 - x2
    else:
        if min(x2, ox2) <= max(x1, ox1):
            return None
        distance = y1 - oy2 if side == "south" else oy1 - y2
    return distance if distance >= 0 else None


def read_pins(path, name):
    """Signal pin rectangles of one macro in a LEF file."""
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(name)}\b(.*?)^END {re.escape(name)}", text, re.M | re.S)
    if not match:
        return {}
    shapes = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", match.group(1), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                shapes.setdefault(layer, []).append(tuple(float(value) for value in words[-4:]))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF views of the macros")
    parser.add_argument("--partition", default="lsq_bank", help="master of the partitions")
    parser.add_argument("--max-channel-um", type=float, default=12.0)
    parser.add_argument("--ratio", type=float, default=2.0, help="width over height of the die")
    parser.add_argument("--ratio-tolerance", type=float, default=0.01)
    parser.add_argument("--name", default="channels")
    args = parser.parse_args()

    def body():
        design = Def(args.def_path)
        dbu = design.dbu
        macros = lef_macros(args.lef)
        if args.partition not in macros:
            raise CheckError(f"no LEF gives the partition {args.partition}")
        for path in args.lef:
            shapes = read_pins(path, args.partition)
            if shapes:
                macros[args.partition]["pin_shapes"] = shapes
        if "pin_shapes" not in macros[args.partition]:
            raise CheckError(f"no LEF gives the pins of {args.partition}")
        spine_side = pin_side(macros[args.partition])

        hard = {}
        for name, (master, location) in design.components.items():
            if master in macros and macros[master]["class"] == "BLOCK":
                if location is None:
                    raise CheckError(f"macro {name} is not placed")
                hard[name] = (master, placed_box(location, macros[master]["size"], dbu), location[2])
        partitions = {name: entry for name, entry in hard.items() if entry[0] == args.partition}
        if not partitions:
            raise CheckError(f"the DEF places no {args.partition}")

        die_x1, die_y1, die_x2, die_y2 = design.die
        width, height = (die_x2 - die_x1) / dbu, (die_y2 - die_y1) / dbu
        failures = []
        notes = [f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f}, "
                 f"{len(partitions)} partitions and {len(hard) - len(partitions)} other macros"]
        if abs(width / height - args.ratio) > args.ratio_tolerance * args.ratio:
            failures.append(f"outline ratio {width / height:.4f}, not {args.ratio}:1")

        # The pin side of each partition faces the spine, which is placement area
        # and no channel. Every other side must reach a macro or the die edge.
        for name, (master, box, orientation) in sorted(partitions.items()):
            open_side = placed_side(spine_side, orientation)
            measured = []
            for side in SIDES:
                if side == open_side:
                    continue
                edge = {"west": box[0] - die_x1, "east": die_x2 - box[2],
                        "south": box[1] - die_y1, "north": die_y2 - box[3]}[side]
                nearest, neighbour = edge, "die edge"
                for other_name, (_, other_box, _) in hard.items():
                    if other_name == name:
                        continue
                    distance = gap(box, other_box, side)
                    if distance is not None and distance < nearest:
                        nearest, neighbour = distance, other_name
                measured.append(f"{side} {nearest / dbu:.2f} to {neighbour}")
                if nearest / dbu > args.max_channel_um:
                    failures.append(f"{name} leaves {nearest / dbu:.2f} um on its {side} side to {neighbour}, "
                                    f"above {args.max_channel_um} um")
            notes.append(f"{name} ({orientation}, pins to the {open_side}): " + ", ".join(measured))
        return failures, notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
