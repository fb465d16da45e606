#!/usr/bin/env python3
"""Spare cells of one level's final DEF as a CSV table for the hand-off."""

import argparse
import collections
import csv

from check_spares import TIE_NET, spare_name
from checklib import CheckError, Def, exit_with

COLUMNS = ["instance", "cell", "kind", "cluster", "x_um", "y_um", "orientation", "tie_nets"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = Def(args.def_path)
        spares = {}
        for name, (master, location) in design.components.items():
            parsed = spare_name(name)
            if parsed is None:
                continue
            if location is None:
                raise CheckError(f"{name} is not placed")
            spares[name] = (parsed, master, location)
        if not spares:
            raise CheckError(f"{args.def_path} holds no spare cells (spare_cNN_*)")

        ties = collections.defaultdict(set)
        for net, connections, _, _ in design.nets():
            if TIE_NET.match(net):
                for instance, _ in connections:
                    if instance in spares:
                        ties[instance].add(net)

        rows = []
        for name, (spare, master, (x, y, orientation)) in spares.items():
            rows.append((spare, [name, master, spare.kind, f"c{spare.cluster}", f"{x / design.dbu:.3f}",
                                 f"{y / design.dbu:.3f}", orientation, " ".join(sorted(ties[name]))]))
        rows.sort()
    except CheckError as error:
        print(f"list_spares: {error}")
        exit_with(1)

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        writer.writerows(row for _, row in rows)
    clusters = len({spare.cluster for spare, _ in rows})
    print(f"list_spares: {len(rows)} spare cells in {clusters} clusters to {args.out}")
    exit_with(0)


if __name__ == "__main__":
    main()
