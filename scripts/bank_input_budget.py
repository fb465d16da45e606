#!/usr/bin/env python3
"""Minimum input delays of the bank, from the top's earliest arrivals in flat timing.

Each bank input is driven by a top cell. Flat timing of the routed top with
the routed banks gives that cell's earliest arrival, and each bank's reference
register (the one nearest the mean clock arrival at its registers, as the
bank's SDC takes it) gives the early clock arrival that the bank's minimum
input delay counts from. Their difference is how much later than that clock
an input can change at the earliest. For each input group the least
difference over its bits, the four banks and the timed modes and corners,
less a margin, is the group's minimum input delay, rounded down to 1 ps and
never below 0.

With --sdc the derived delays replace the block between the markers
'# BEGIN bank input minimum delays' and '# END bank input minimum delays' of
the bank's SDC; without it they are only reported.
"""

import argparse
import concurrent.futures
import os
import re
import sys

from checklib import CheckError, run_sta

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "bank_input_budget.tcl")
BEGIN = "# BEGIN bank input minimum delays"
END = "# END bank input minimum delays"


def bank_inputs(rtl):
    """Input groups of lsq_bank in declaration order, less clock, reset, scan enable and scan inputs."""
    text = open(rtl).read()
    groups = re.findall(r"^\s*input\s+logic\s*(?:\[[^\]]+\])?\s*(\w+)", text, re.M)
    return [group for group in groups if group not in ("clk", "rst_n", "scan_en", "scan_in")]


def session(args, mode, corner, groups):
    settings = {
        "BUDGET_KIT": args.kit, "BUDGET_CORNER": corner, "BUDGET_MODE": mode, "BUDGET_SDC": args.top_sdc,
        "BUDGET_TOP_NETLIST": args.top_netlist, "BUDGET_BLOCK_NETLIST": args.block_netlist,
        "BUDGET_TOP_SPEF": args.top_spef.replace("CORNER", corner),
        "BUDGET_BLOCK_SPEF": args.block_spef.replace("CORNER", corner),
        "BUDGET_PORTS": ",".join(f"{group}*" for group in groups),
    }
    for key in ("BUDGET_TOP_NETLIST", "BUDGET_BLOCK_NETLIST", "BUDGET_TOP_SPEF", "BUDGET_BLOCK_SPEF"):
        if not os.path.isfile(settings[key]):
            raise CheckError(f"no file {settings[key]}")
    log = os.path.join(args.work, f"budget_{mode}_{corner}.log")
    text = run_sta(args.sta, SCRIPT, settings, log, args.timeout)
    references = {}
    for bank, pin, early, late, mean in re.findall(r"^BUDGET REFERENCE (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        references[bank] = float(early)
    offsets = {}
    count = 0
    for pin, driver, earliest in re.findall(r"^BUDGET ARRIVAL (\S+) (\S+) (\S+)$", text, re.M):
        bank, port = pin.split("/", 1)
        group = re.sub(r"\[\d+\]$", "", port)
        try:
            value = float(earliest) - references[bank]
        except (ValueError, KeyError):
            raise CheckError(f"{pin}: no arrival ({earliest}) or no reference (log {log})")
        count += 1
        if group not in offsets or value < offsets[group][0]:
            offsets[group] = (value, pin, driver)
    missing = [group for group in groups if group not in offsets]
    if missing or len(references) != 4:
        raise CheckError(f"{mode} {corner}: inputs {missing} or banks missing (log {log})")
    return offsets, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--rtl", required=True, help="the bank's RTL, for its input names")
    parser.add_argument("--modes", default="func,func_fresh")
    parser.add_argument("--corners", default="FF")
    parser.add_argument("--margin-ps", type=float, default=10.0)
    parser.add_argument("--run", default="", help="run name written beside the delays")
    parser.add_argument("--sdc", help="bank SDC whose marked block gets the delays")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    groups = bank_inputs(args.rtl)
    pairs = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(pairs)) as pool:
            results = dict(zip(pairs, pool.map(lambda pair: session(args, pair[0], pair[1], groups), pairs)))
    except CheckError as error:
        sys.exit(f"bank_input_budget: {error}")

    print(f"{'input':<12}" + "".join(f"{mode + ' ' + corner:>18}" for mode, corner in pairs)
          + f"{'least':>9}{'delay':>8}  earliest pin")
    delays = {}
    for group in groups:
        values = [results[pair][0][group] for pair in pairs]
        least = min(values, key=lambda entry: entry[0])
        delay = max(0, int(least[0] - args.margin_ps))
        delays[group] = delay
        print(f"{group:<12}" + "".join(f"{value[0]:>18.1f}" for value in values)
              + f"{least[0]:>9.1f}{delay:>8}  {least[1]} from {least[2]}")
    print(f"bits read: " + ", ".join(f"{mode} {corner} {results[(mode, corner)][1]}" for mode, corner in pairs))

    if args.sdc:
        text = open(args.sdc).read()
        if BEGIN not in text or END not in text:
            sys.exit(f"bank_input_budget: no marked block in {args.sdc}")
        lines = [BEGIN,
                 f"# Written by scripts/bank_input_budget.py from run {args.run}: flat timing in "
                 f"{' and '.join(args.modes.split(','))} at {' and '.join(args.corners.split(','))},",
                 f"# less a margin of {args.margin_ps:g} ps (see the plan, 'Bank ports'). Not edited by hand.",
                 "set input_min_delays {"]
        for group in groups:
            lines.append(f"    {group:<12} {delays[group]}")
        lines += ["}", END]
        head, rest = text.split(BEGIN, 1)
        _, tail = rest.split(END, 1)
        with open(args.sdc, "w") as handle:
            handle.write(head + "\n".join(lines) + tail)
        print(f"delays written into {args.sdc}")


if __name__ == "__main__":
    main()
