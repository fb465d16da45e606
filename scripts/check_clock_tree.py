#!/usr/bin/env python3
"""Clock skew and insertion delay at every register of the core clock, through the partitions."""

import argparse
import os
import re

from checklib import CheckError, exit_with, run_check, run_sta

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="kit.tcl of the technology setup")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--max-skew-ps", type=float, default=100.0)
    parser.add_argument("--max-insertion-ps", type=float, default=595.0)
    parser.add_argument("--max-reference-gap-ps", type=float, default=None,
                        help="limit on the gap between the mean clock arrival over the top's own registers "
                             "and over all registers, the two references that port budgets can count from")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", default="clock_tree")
    args = parser.parse_args()

    def body():
        os.makedirs(args.work, exist_ok=True)
        settings = {
            "FLAT_KIT": args.kit, "FLAT_CORNER": args.corner, "FLAT_MODE": args.mode, "FLAT_REPORT": "clock",
            "FLAT_CLOCK": args.clock, "FLAT_TOP": args.top, "FLAT_TOP_NETLIST": args.top_netlist,
            "FLAT_BLOCK": args.block, "FLAT_BLOCK_NETLIST": args.block_netlist, "FLAT_SDC": args.sdc,
            "FLAT_TOP_SPEF": args.top_spef.replace("CORNER", args.corner),
            "FLAT_BLOCK_SPEF": args.block_spef.replace("CORNER", args.corner),
        }
        for key in ("FLAT_TOP_NETLIST", "FLAT_BLOCK_NETLIST", "FLAT_TOP_SPEF", "FLAT_BLOCK_SPEF", "FLAT_SDC", "FLAT_KIT"):
            if not os.path.isfile(settings[key]):
                raise CheckError(f"no file {settings[key]}")
        log_path = os.path.join(args.work, f"clock_{args.mode}_{args.corner}.log")
        text = run_sta(args.sta, SCRIPT, settings, log_path, args.timeout)

        count = re.search(r"^FLAT CLOCK PINS (\d+)", text, re.M)
        arrivals = []
        for pin, late, early in re.findall(r"^FLAT ARRIVAL (\S+) (\S+) (\S+)$", text, re.M):
            try:
                arrivals.append((pin, float(late), float(early)))
            except ValueError:
                raise CheckError(f"pin {pin} has no clock arrival ({late}, {early})")
        if not count or int(count.group(1)) != len(arrivals) or not arrivals:
            raise CheckError(f"the clock arrivals are missing or incomplete (log {log_path})")

        latest = max(arrivals, key=lambda entry: entry[1])
        earliest = min(arrivals, key=lambda entry: entry[1])
        earliest_early = min(arrivals, key=lambda entry: entry[2])
        skew = latest[1] - earliest[1]
        blocks = re.search(r"^FLAT BLOCKS (\d+)", text, re.M)
        inside = sum(1 for pin, _, _ in arrivals if re.match(r"u_bank\d", pin))
        register_files = sum(1 for pin, _, _ in arrivals if re.search(r"/[rw]clk$", pin))
        notes = [f"{len(arrivals)} registers on {args.clock} ({inside} inside {blocks.group(1) if blocks else '?'} "
                 f"partitions, {register_files} register file clock pins), {args.mode} at {args.corner} with derates",
                 f"insertion {latest[1]:.1f} ps at {latest[0]} (limit {args.max_insertion_ps})",
                 f"earliest {earliest[1]:.1f} ps at {earliest[0]}, skew {skew:.1f} ps (limit {args.max_skew_ps})",
                 f"earliest early arrival {earliest_early[2]:.1f} ps, so {latest[1] - earliest_early[2]:.1f} ps "
                 f"apart with the early derate"]
        # Port budgets count from the mean of (early + late) / 2 over the
        # registers, register files left out. The top's own sessions see its
        # registers only, flat timing all of them.
        middles = [(pin, (late + early) / 2) for pin, late, early in arrivals if not re.search(r"/[rw]clk$", pin)]
        top_middles = [middle for pin, middle in middles if not re.match(r"u_bank\d", pin)]
        if not top_middles or len(top_middles) == len(middles):
            raise CheckError("the registers do not split into the top's own and the partitions'")
        top_mean = sum(top_middles) / len(top_middles)
        all_mean = sum(middle for _, middle in middles) / len(middles)
        gap = all_mean - top_mean
        notes.append(f"mean clock arrival {top_mean:.1f} ps over the top's {len(top_middles)} registers and "
                     f"{all_mean:.1f} ps over all {len(middles)}, {gap:+.1f} ps apart"
                     + (f" (limit {args.max_reference_gap_ps})" if args.max_reference_gap_ps is not None else ""))
        failures = []
        if args.max_reference_gap_ps is not None and abs(gap) > args.max_reference_gap_ps:
            failures.append(f"the mean clock arrival over all registers is {gap:+.1f} ps from that over the top's "
                            f"own, beyond {args.max_reference_gap_ps} ps")
        if latest[1] > args.max_insertion_ps:
            failures.append(f"insertion delay {latest[1]:.1f} ps, above {args.max_insertion_ps} ps")
        if skew > args.max_skew_ps:
            failures.append(f"skew {skew:.1f} ps, above {args.max_skew_ps} ps")
        return failures, notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
