#!/usr/bin/env python3
"""Each clock net above the leaf buffers, with the layers that carry it and its pin-access wires."""

import argparse
import os
import re

from check_clock_layers import layer_number
from checklib import CheckError, Def, exit_with, route_shapes, run_check


def clock_layers(def_path, layers, pin_access_um, registers, macros):
    """Lines of the report for one routed DEF."""
    match = re.fullmatch(r"M(\d+)-M(\d+)", layers)
    if not match:
        raise CheckError(f"cannot read layers '{layers}'")
    lowest, highest = int(match.group(1)), int(match.group(2))
    design = Def(def_path)
    limit = round(pin_access_um * design.dbu)

    clock_nets = 0
    rows = []
    access = {}
    outside = []
    for name, connections, use, route in design.nets():
        if use != "CLOCK":
            continue
        clock_nets += 1
        leaf = False
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in design.components:
                raise CheckError(f"net {name} names an unknown instance {instance}")
            master = design.components[instance][0]
            if (registers.search(master) and pin == "CLK") or macros.search(master):
                leaf = True
        if leaf:
            continue
        if not route.strip():
            rows.append((name, {}, 0, "UNROUTED"))
            continue
        wires, vias, _ = route_shapes(route)
        lengths = {}
        problems = 0
        for layer, x1, y1, x2, y2, _ in wires:
            number = layer_number(layer)
            if number is None:
                raise CheckError(f"net {name}: unknown layer {layer}")
            length = abs(x2 - x1) + abs(y2 - y1)
            lengths[number] = lengths.get(number, 0) + length
            where = f"({x1 / design.dbu:.2f}, {y1 / design.dbu:.2f})"
            if number > highest or (number < lowest and length > limit):
                outside.append(f"{name}: {length / design.dbu:.2f} um on {layer} at {where}")
                problems += 1
            elif number < lowest:
                count, longest, place = access.get(name, (0, -1, ""))
                if length > longest:
                    longest, place = length, f"on {layer} at {where}"
                access[name] = (count + 1, longest, place)
        rows.append((name, lengths, len(vias), "outside" if problems else "ok"))

    if clock_nets == 0:
        raise CheckError(f"{def_path} has no net with USE CLOCK")
    if not rows:
        raise CheckError(f"{def_path} has no clock net above the leaf buffers")

    used = sorted({number for _, lengths, _, _ in rows for number in lengths})
    lines = [f"{design.design} ({def_path}): {clock_nets} clock nets, {len(rows)} above the leaf buffers; "
             f"clock layers M{lowest}-M{highest}, pin access up to {pin_access_um} um below",
             "",
             "Wire length in um by layer:",
             "",
             f"{'net':<40}" + "".join(f"{'M' + str(number):>9}" for number in used) + f"{'vias':>7}  result"]
    for name, lengths, vias, result in sorted(rows):
        lines.append(f"{name:<40}" + "".join(f"{lengths.get(number, 0) / design.dbu:>9.2f}" for number in used)
                     + f"{vias:>7}  {result}")
    lines += ["", f"Pin access below M{lowest}, by net ({sum(entry[0] for entry in access.values())} wires):"]
    lines += [f"   {name:<40} {count:>4} wires, longest {longest / design.dbu:.3f} um {place}"
              for name, (count, longest, place) in sorted(access.items())] or ["   none"]
    lines += ["", f"Wires off the clock layers ({len(outside)}):"]
    lines += [f"   {entry}" for entry in outside] or ["   none"]
    unrouted = sum(1 for row in rows if row[3] == "UNROUTED")
    return lines, len(outside) + unrouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=2, required=True, metavar=("DEF", "LAYERS"),
                        help="a routed DEF and its clock layers, e.g. M5-M6")
    parser.add_argument("--pin-access-um", type=float, default=1.5,
                        help="longest wire below the clock layers that counts as pin access")
    parser.add_argument("--registers", default=r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)",
                        help="masters whose CLK pin ends a clock net")
    parser.add_argument("--macros", default=r"^(fakeregfile|lsq_bank)",
                        help="macros whose pins on a clock net end it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="report_clock_layers")
    args = parser.parse_args()

    def body():
        registers = re.compile(args.registers)
        macros = re.compile(args.macros)
        lines = []
        misses = 0
        for def_path, layers in args.level:
            level_lines, level_misses = clock_layers(def_path, layers, args.pin_access_um, registers, macros)
            lines += level_lines + [""]
            misses += level_misses
        temporary = args.out + ".part"
        with open(temporary, "w") as handle:
            handle.write("\n".join(lines))
        os.replace(temporary, args.out)
        return [], [f"{len(args.level)} levels written to {args.out}, {misses} wires or nets off the clock layers"]

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
