#!/usr/bin/env python3
"""Clock nets above the leaf buffers stay on the clock layers, apart from pin access."""

import argparse
import re

from checklib import CheckError, Def, exit_with, route_shapes, run_check


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--layers", required=True, help="clock layers, e.g. M5-M6")
    parser.add_argument("--pin-access-um", type=float, default=1.5,
                        help="longest wire below the clock layers that counts as pin access")
    parser.add_argument("--registers", default=r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)",
                        help="masters whose CLK pin ends a clock net")
    parser.add_argument("--macros", default=r"^(fakeregfile|lsq_bank)",
                        help="macros whose pins on a clock net end it")
    parser.add_argument("--name", default="clock_layers")
    args = parser.parse_args()

    def body():
        match = re.fullmatch(r"M(\d+)-M(\d+)", args.layers)
        if not match:
            raise CheckError(f"cannot read layers '{args.layers}'")
        lowest, highest = int(match.group(1)), int(match.group(2))
        design = Def(args.def_path)
        registers = re.compile(args.registers)
        macros = re.compile(args.macros)
        limit = round(args.pin_access_um * design.dbu)

        clock_nets = 0
        upper_nets = 0
        unrouted = []
        failures = []
        worst = (0, None)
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
            upper_nets += 1
            if not route.strip():
                unrouted.append(name)
                continue
            wires, vias, rects = route_shapes(route)
            problems = []
            for layer, x1, y1, x2, y2, width in wires:
                number = layer_number(layer)
                if number is None:
                    raise CheckError(f"net {name}: unknown layer {layer}")
                length = abs(x2 - x1) + abs(y2 - y1)
                if number > highest:
                    problems.append(f"{length / design.dbu:.2f} um on {layer}")
                elif number < lowest:
                    if length > worst[0]:
                        worst = (length, name)
                    if length > limit:
                        problems.append(f"{length / design.dbu:.2f} um on {layer} at "
                                        f"({x1 / design.dbu:.2f}, {y1 / design.dbu:.2f})")
            if problems:
                failures.append(f"net {name}: " + ", ".join(problems[:4])
                                + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))

        if clock_nets == 0:
            raise CheckError("the DEF has no net with USE CLOCK")
        if unrouted:
            failures.append(f"{len(unrouted)} clock nets above the leaves have no routing, e.g. {unrouted[0]}")
        notes = [f"{design.design}: {clock_nets} clock nets, {upper_nets} above the leaf buffers, "
                 f"allowed M{lowest}-M{highest} with pin access up to {args.pin_access_um} um below",
                 f"longest wire below M{lowest} on those nets: {worst[0] / design.dbu:.2f} um"
                 + (f" ({worst[1]})" if worst[1] else "")]
        if failures:
            notes.append(f"{len(failures)} nets leave the clock layers")
        return failures, notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
