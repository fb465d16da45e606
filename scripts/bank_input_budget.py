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
the bank's SDC, and with --toml the port entries of a sign-off configuration
between the same markers, so that sign-off holds each input's minimum delay to
the same figure; without either they are only reported.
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


def replace_block(path, lines):
    text = open(path).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"bank_input_budget: no marked block in {path}")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(path, "w") as handle:
        handle.write(head + "\n".join(lines) + tail)


def toml_block(groups, delays, args):
    """Port entries: the catch-all at the largest minimum delay, then each input group
    and the unbudgeted inputs at their own, which only tightens it."""
    loosest = max(delays.values(), default=0) / 1000
    windows = [(["func", "func_fresh"], 0.412), (["shift"], 5.0)]
    source = (f"from run {args.run}, as the bank's SDC" if delays
              else "from the bank's SDC, which gives no input a minimum delay")
    lines = [BEGIN,
             f"# Written by scripts/bank_input_budget.py {source} (see the",
             "# plan, 'Bank ports'). Not edited by hand.",
             "[[timing.port]]", 'name = ["*"]', 'modes = ["func", "func_fresh"]',
             f"input_ns = [{loosest:.3f}, 0.412]", "output_ns = [0.0, 0.706]",
             'driver = "BUFx4_ASAP7_75t_R"', "load_ff = 4.0", "",
             "[[timing.port]]", 'name = ["*"]', 'modes = ["shift"]',
             f"input_ns = [{loosest:.3f}, 5.0]", "output_pct = [0.0, 50.0]",
             'driver = "BUFx4_ASAP7_75t_R"', "load_ff = 4.0"]
    entries = [([f"{group}*"], delays[group] / 1000) for group in groups if group in delays]
    if entries:
        entries.append((["rst_n", "scan_en", "scan_in*"], 0.0))
    for names, minimum in entries:
        for modes, maximum in windows:
            lines += ["", "[[timing.port]]", "name = [" + ", ".join(f'"{name}"' for name in names) + "]",
                      "modes = [" + ", ".join(f'"{mode}"' for mode in modes) + "]",
                      f"input_ns = [{minimum:.3f}, {maximum}]"]
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from-sdc", help="take the delays from this SDC's marked block instead of timing a layout")
    parser.add_argument("--kit")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--top-sdc")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-spef")
    parser.add_argument("--rtl", required=True, help="the bank's RTL, for its input names")
    parser.add_argument("--modes", default="func,func_fresh")
    parser.add_argument("--corners", default="FF")
    parser.add_argument("--margin-ps", type=float, default=10.0)
    parser.add_argument("--run", default="", help="run name written beside the delays")
    parser.add_argument("--sdc", help="bank SDC whose marked block gets the delays")
    parser.add_argument("--toml", action="append", default=[],
                        help="sign-off configuration whose marked block gets the port entries")
    parser.add_argument("--work")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    groups = bank_inputs(args.rtl)
    if args.from_sdc:
        text = open(args.from_sdc).read()
        block = re.search(r"set input_min_delays \{(.*?)\}", text, re.S)
        if not block:
            sys.exit(f"bank_input_budget: no input_min_delays in {args.from_sdc}")
        delays = {name: int(value) for name, value in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", block.group(1), re.M)}
        if delays and sorted(delays) != sorted(groups):
            sys.exit(f"bank_input_budget: the SDC's groups {sorted(delays)} are not the bank's inputs {sorted(groups)}")
        run = re.search(r"from run (\S+?):", text)
        args.run = run.group(1) if run else args.run
        for path in args.toml:
            replace_block(path, toml_block(groups, delays, args))
            print(f"port entries written into {path}")
        return
    for name in ("kit", "top_sdc", "top_netlist", "top_spef", "block_netlist", "block_spef", "work"):
        if not getattr(args, name):
            sys.exit(f"bank_input_budget: --{name.replace('_', '-')} is needed to time a layout")
    os.makedirs(args.work, exist_ok=True)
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

    for path in args.toml:
        replace_block(path, toml_block(groups, delays, args))
        print(f"port entries written into {path}")

    if args.sdc:
        lines = [BEGIN,
                 f"# Written by scripts/bank_input_budget.py from run {args.run}: flat timing in "
                 f"{' and '.join(args.modes.split(','))} at {' and '.join(args.corners.split(','))},",
                 f"# less a margin of {args.margin_ps:g} ps (see the plan, 'Bank ports'). Not edited by hand.",
                 "set input_min_delays {"]
        for group in groups:
            lines.append(f"    {group:<12} {delays[group]}")
        lines += ["}", END]
        replace_block(args.sdc, lines)
        print(f"delays written into {args.sdc}")


if __name__ == "__main__":
    main()
