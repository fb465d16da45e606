#!/usr/bin/env python3
"""Clock arrival by register group, from the flat clock logs of check_clock_tree.py.

Each log holds 'FLAT ARRIVAL pin late early' lines for every register of the
core clock through the partitions. The report gives, for each group, the count
and the least, mean and greatest late arrival, then the mean over the top's own
registers and over all registers, which are the two references that port
budgets can count from. Several logs are reported side by side.
"""

import argparse
import re
import statistics
import sys

GROUPS = [
    ("bank registers", r"^u_bank\d[./]"),
    ("register files", r"^u_sdq_\w+\.u_macro/[rw]clk$"),
    ("SDQ", r"^u_sdq\."),
    ("commit", r"^u_commit\."),
    ("replay", r"^u_replay\."),
    ("check", r"^u_check\."),
    ("route", r"^u_route\."),
    ("forward", r"^u_forward\."),
    ("allocation", r"^u_alloc\."),
    ("APB", r"^u_apb\."),
    ("resets", r"^u_\w+_reset\."),
]


def group_of(pin):
    for name, pattern in GROUPS:
        if re.search(pattern, pin):
            return name
    return "other"


def read_log(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^FLAT ARRIVAL (\S+) (\S+) (\S+)$", line)
            if match:
                arrivals[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not arrivals:
        sys.exit(f"clock_groups: no arrivals in {path}")
    return arrivals


def summary(arrivals):
    groups = {}
    for pin, (late, _) in arrivals.items():
        groups.setdefault(group_of(pin), []).append(late)
        if pin.startswith("u_bank"):
            groups.setdefault(pin[:7], []).append(late)
    top = [late for pin, (late, _) in arrivals.items() if not pin.startswith("u_bank")]
    every = [late for late, _ in arrivals.values()]
    return groups, statistics.mean(top), statistics.mean(every)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="LABEL=PATH of a flat clock log")
    args = parser.parse_args()
    columns = []
    for item in args.logs:
        label, _, path = item.partition("=")
        columns.append((label, summary(read_log(path))))
    names = [name for name, _ in GROUPS] + ["other"] + [f"u_bank{k}" for k in range(4)]
    header = f"{'group':<16}" + "".join(f"{label:>34}" for label, _ in columns)
    print(header)
    print(f"{'':<16}" + "".join(f"{'count   least    mean  greatest':>34}" for _ in columns))
    for name in names:
        cells = []
        present = False
        for _, (groups, _, _) in columns:
            values = groups.get(name)
            if values:
                present = True
                cells.append(f"{len(values):>7} {min(values):>7.1f} {statistics.mean(values):>7.1f} {max(values):>9.1f}")
            else:
                cells.append(f"{'-':>34}")
        if present:
            print(f"{name:<16}" + "".join(f"{cell:>34}" for cell in cells))
    print(f"{'mean, top':<16}" + "".join(f"{top:>34.1f}" for _, (_, top, _) in columns))
    print(f"{'mean, all':<16}" + "".join(f"{every:>34.1f}" for _, (_, _, every) in columns))


if __name__ == "__main__":
    main()
