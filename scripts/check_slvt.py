#!/usr/bin/env python3
"""Share of SLVT cells in one level's final netlist."""

import argparse
import collections
import re

from checklib import CheckError, exit_with, read_text, run_check

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)

# Fill, decap and tap cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True, help="the level's module")
    parser.add_argument("--max-pct", type=float, default=28.0)
    parser.add_argument("--name", default="slvt")
    args = parser.parse_args()

    def body():
        text = read_text(args.netlist)
        match = re.search(rf"^module {re.escape(args.module)}\b(.*?)^endmodule", text, re.M | re.S)
        if not match:
            raise CheckError(f"{args.netlist} has no module {args.module}")
        flavours = collections.Counter()
        for cell in CELL.finditer(match.group(1)):
            if not PHYSICAL.match(cell.group(1)):
                flavours[cell.group(2)] += 1
        total = sum(flavours.values())
        if total == 0:
            raise CheckError(f"module {args.module} has no standard cells")
        share = 100.0 * flavours["SL"] / total
        notes = [f"{args.module}: {total} cells, RVT {flavours['R']}, LVT {flavours['L']}, "
                 f"SLVT {flavours['SL']} ({share:.1f}%, limit {args.max_pct}%)"]
        failures = []
        if share > args.max_pct:
            failures.append(f"SLVT is {share:.1f}% of the cells, above {args.max_pct}%")
        return failures, notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
