#!/usr/bin/env python3
"""Share of a partition's M6 tracks that carry no wiring of its own and stay open to the top."""

import argparse
import bisect
import re

from checklib import CheckError, Def, exit_with, lef_layers, lef_macros, lef_via_shapes, route_shapes, run_check


def blocked_tracks(tracks, intervals, keep):
    """Tracks whose keep band, track +- keep, some interval reaches into."""
    intervals.sort()
    starts = [low for low, high in intervals]
    longest = max((high - low for low, high in intervals), default=0)
    blocked = set()
    for track in tracks:
        low_band, high_band = track - keep, track + keep
        first = bisect.bisect_left(starts, low_band - longest)
        last = bisect.bisect_left(starts, high_band)
        for low, high in intervals[first:last]:
            if high > low_band and low < high_band:
                blocked.add(track)
                break
    return blocked


def generated_via(statement, layer):
    """Rectangles of a DEF-defined via on one layer, in database units about its origin."""
    boxes = []
    for match in re.finditer(r"\+ RECT (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
        if match.group(1) == layer:
            boxes.append(tuple(int(value) for value in match.groups()[1:]))
    rule = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
    if rule and layer in rule.groups():
        numbers = {}
        for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
            found = re.search(rf"\+ {key}((?:\s+-?\d+)+)", statement)
            if not found:
                raise CheckError(f"generated via without {key}: {statement[:80]}")
            numbers[key] = [int(value) for value in found.group(1).split()]
        cut_x, cut_y = numbers["CUTSIZE"]
        space_x, space_y = numbers["CUTSPACING"]
        rows, columns = numbers["ROWCOL"]
        enclosure = numbers["ENCLOSURE"][0:2] if layer == rule.group(1) else numbers["ENCLOSURE"][2:4]
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2 + enclosure[0]
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2 + enclosure[1]
        boxes.append((-half_x, -half_y, half_x, half_y))
    return boxes


def placed_coincidence(args, design, horizontal, axis, open_free, needed, notes):
    """Free tracks of each placed copy of the partition that fall on a track of the level above."""
    top = Def(args.top_def)
    if top.dbu != design.dbu:
        raise CheckError(f"{args.top_def} has {top.dbu} units a micron, the partition {design.dbu}")
    grids = [track for track in top.tracks if track[0] == args.layer and track[1] == axis]
    if not grids:
        raise CheckError(f"{args.top_def} has no {axis} tracks on {args.layer}")
    top_tracks = {start + index * step for _, _, start, count, step in grids for index in range(count)}
    span = design.die[3] - design.die[1] if horizontal else design.die[2] - design.die[0]
    origin = design.die[1] if horizontal else design.die[0]
    # orientations that mirror the track coordinate
    flipped = {"S", "FS"} if horizontal else {"S", "FN"}
    copies = sorted(name for name, (master, location) in top.components.items() if master == design.design)
    if not copies:
        raise CheckError(f"{args.top_def} places no copy of {design.design}")
    failures = []
    for name in copies:
        location = top.components[name][1]
        if location is None:
            raise CheckError(f"{name} is not placed in {args.top_def}")
        x, y, orientation = location
        if orientation in ("E", "W", "FE", "FW"):
            raise CheckError(f"{name} is turned ({orientation}), so its {args.layer} tracks cross the top's")
        base = y if horizontal else x
        mapped = [base + span - (track - origin) if orientation in flipped else base + track - origin
                  for track in open_free]
        hits = sum(1 for track in mapped if track in top_tracks)
        notes.append(f"{name} ({orientation}): {hits} of {len(open_free)} free tracks on the top's "
                     f"{args.layer} tracks")
        if hits < needed:
            failures.append(f"{hits} free {args.layer} tracks of {name} coincide with the top's tracks, "
                            f"at least {needed:.0f} are needed")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the partition")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--abstract", help="the partition's LEF view, whose M6 obstructions must leave the tracks open")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--share", type=float, default=1 / 3, help="least share of the tracks left free")
    parser.add_argument("--top-def", help="placed DEF of a level that instantiates the partition")
    parser.add_argument("--name", default="m6_tracks")
    args = parser.parse_args()

    def body():
        design = Def(args.def_path)
        dbu = design.dbu
        layers = lef_layers([args.tech_lef])
        if args.layer not in layers:
            raise CheckError(f"{args.tech_lef} has no routing layer {args.layer}")
        layer = layers[args.layer]
        horizontal = layer["direction"] == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        grids = [track for track in design.tracks if track[0] == args.layer and track[1] == axis]
        if not grids:
            raise CheckError(f"the DEF has no {axis} tracks on {args.layer}")
        tracks = sorted({start + index * step for _, _, start, count, step in grids for index in range(count)})
        half = round(layer["width"] * dbu / 2)
        keep = half + round(layer["spacing"] * dbu)

        # wiring across the tracks, as intervals of the track coordinate
        via_shapes = lef_via_shapes([args.tech_lef])
        intervals = []
        supply_intervals = []
        wire_count = 0

        def add_box(x1, y1, x2, y2):
            if special:
                supply_intervals.append((min(y1, y2), max(y1, y2)) if horizontal else (min(x1, x2), max(x1, x2)))
            if horizontal:
                intervals.append((min(y1, y2), max(y1, y2)))
            else:
                intervals.append((min(x1, x2), max(x1, x2)))

        for special in (False, True):
            for name, _, _, route in design.nets(special=special):
                if not route:
                    continue
                wires, vias, rects = route_shapes(route)
                for wire_layer, x1, y1, x2, y2, width in wires:
                    if wire_layer != args.layer:
                        continue
                    wire_count += 1
                    wire_half = width // 2 if width else half
                    add_box(min(x1, x2) - wire_half, min(y1, y2) - wire_half,
                            max(x1, x2) + wire_half, max(y1, y2) + wire_half)
                for rect_layer, x1, y1, x2, y2 in rects:
                    if rect_layer == args.layer:
                        add_box(x1, y1, x2, y2)
                for via, x, y in vias:
                    if via in design.vias:
                        for x1, y1, x2, y2 in generated_via(design.vias[via], args.layer):
                            add_box(x + x1, y + y1, x + x2, y + y2)
                        continue
                    if via not in via_shapes:
                        raise CheckError(f"net {name} uses an unknown via {via}")
                    for x1, y1, x2, y2 in via_shapes[via].get(args.layer, []):
                        add_box(x + round(x1 * dbu), y + round(y1 * dbu), x + round(x2 * dbu), y + round(y2 * dbu))
        blocked = blocked_tracks(tracks, list(intervals), keep)
        free = [track for track in tracks if track not in blocked]
        by_supply = blocked_tracks(tracks, supply_intervals, keep)

        notes = [f"{design.design}: {len(tracks)} {args.layer} tracks, {len(by_supply)} of them by the supply straps, "
                 f"{wire_count} wires on {args.layer}",
                 f"{len(free)} tracks free of the partition's wiring ({100 * len(free) / len(tracks):.1f}% of all, "
                 f"{100 * len(free) / max(1, len(tracks) - len(by_supply)):.1f}% of those clear of the straps)"]
        open_free = free
        if args.abstract:
            macros = lef_macros([args.abstract])
            if design.design not in macros:
                raise CheckError(f"{args.abstract} has no macro {design.design}")
            obstructions = []
            for x1, y1, x2, y2 in macros[design.design]["shapes"].get(args.layer, []):
                box = (round(x1 * dbu), round(y1 * dbu), round(x2 * dbu), round(y2 * dbu))
                obstructions.append((box[1], box[3]) if horizontal else (box[0], box[2]))
            closed = blocked_tracks(free, obstructions, keep)
            open_free = [track for track in free if track not in closed]
            notes.append(f"{len(open_free)} of them are open in the abstract "
                         f"({100 * len(open_free) / len(tracks):.1f}%)")
        failures = []
        needed = args.share * len(tracks)
        if len(open_free) < needed:
            failures.append(f"{len(open_free)} free {args.layer} tracks of {len(tracks)}, "
                            f"at least {needed:.0f} ({100 * args.share:.1f}%) are needed")
        if args.top_def:
            failures += placed_coincidence(args, design, horizontal, axis, open_free, needed, notes)
        return failures, notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
