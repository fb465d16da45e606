#!/usr/bin/env python3
"""Worst setup and hold paths of every mode and corner, timed flat through the partitions."""

import argparse
import concurrent.futures
import os
import re

from check_flat_timing import MODE_NOTES, SCRIPT, read_figure
from checklib import CheckError, exit_with, run_check, run_sta

NUMBER = r"(-?[\d.]+|-?INF|-?inf)"
PATH = re.compile(r"^Startpoint: .*?^\s*-?[\d.]+\s+slack \((?:MET|VIOLATED)\)[^\n]*", re.M | re.S)


def worst_paths(text, log_path):
    """The full path reports of the log, setup ones first, by their path type."""
    paths = {"max": [], "min": []}
    for match in PATH.finditer(text):
        block = match.group(0)
        kind = re.search(r"^Path Type: (max|min)", block, re.M)
        if not kind:
            raise CheckError(f"a path report without its path type in {log_path}")
        paths[kind.group(1)].append(block)
    for kind, found in paths.items():
        if not found:
            raise CheckError(f"no {kind} path report in {log_path}")
    return paths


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
    parser.add_argument("--modes", default="func,func_fresh,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--max-unannotated", type=int, default=50,
                        help="most drivers without parasitics, which a wrong -path would leave")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="report_timing")
    args = parser.parse_args()

    def session(mode, corner):
        log_path = os.path.join(args.work, f"{mode}_{corner}.log")
        settings = {
            "FLAT_KIT": args.kit, "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_REPORT": "slack",
            "FLAT_TOP": args.top, "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_BLOCK": args.block,
            "FLAT_BLOCK_NETLIST": args.block_netlist, "FLAT_SDC": args.sdc,
            "FLAT_TOP_SPEF": args.top_spef.replace("CORNER", corner),
            "FLAT_BLOCK_SPEF": args.block_spef.replace("CORNER", corner),
        }
        for key in ("FLAT_TOP_NETLIST", "FLAT_BLOCK_NETLIST", "FLAT_TOP_SPEF", "FLAT_BLOCK_SPEF", "FLAT_SDC", "FLAT_KIT"):
            if not os.path.isfile(settings[key]):
                raise CheckError(f"no file {settings[key]}")
        text = run_sta(args.sta, SCRIPT, settings, log_path, args.timeout)
        unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        if unannotated and int(unannotated.group(1)) > args.max_unannotated:
            raise CheckError(f"{mode} at {corner}: {unannotated.group(1)} drivers without parasitics (log {log_path})")
        return {
            "unannotated": int(unannotated.group(1)) if unannotated else 0,
            "blocks": int(read_figure(text, r"^FLAT BLOCKS (\d+)", log_path)),
            "setup_wns": read_figure(text, rf"^worst slack max {NUMBER}", log_path),
            "setup_tns": read_figure(text, rf"^tns max {NUMBER}", log_path),
            "hold_wns": read_figure(text, rf"^worst slack min {NUMBER}", log_path),
            "hold_tns": read_figure(text, rf"^tns min {NUMBER}", log_path),
            "paths": worst_paths(text, log_path),
        }

    def body():
        os.makedirs(args.work, exist_ok=True)
        runs = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {run: pool.submit(session, *run) for run in runs}
            results = {run: future.result() for run, future in futures.items()}

        first = results[runs[0]]
        lines = [
            f"{args.top}: setup and hold timed flat, {first['blocks']} instances of {args.block} "
            "from their own netlist and parasitics",
            f"netlists {args.top_netlist}, {args.block_netlist}",
            f"parasitics {args.top_spef}, {args.block_spef}",
            f"constraints {args.sdc} by mode (func aged, func_fresh without the aging derate, shift aged)",
            "",
            "Slack in ps.",
            "",
            f"{'mode':<11} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10} "
            f"{'unannotated':>11}  derate   result",
        ]
        failing = 0
        for (mode, corner), figures in results.items():
            met = figures["setup_wns"] >= 0 and figures["hold_wns"] >= 0
            failing += not met
            lines.append(f"{mode:<11} {corner:<6} {figures['setup_wns']:>10.2f} {figures['setup_tns']:>11.2f} "
                         f"{figures['hold_wns']:>9.2f} {figures['hold_tns']:>10.2f} {figures['unannotated']:>11}  "
                         f"{MODE_NOTES.get(mode, ''):<8} {'met' if met else 'VIOLATED'}")
        for (mode, corner), figures in results.items():
            for kind, check in (("max", "setup"), ("min", "hold")):
                lines += ["", f"== {mode} at {corner}: worst {check} path of each path group", ""]
                lines += [path + "\n" for path in figures["paths"][kind]]
        text = "\n".join(lines) + "\n"
        temporary = args.out + ".part"
        with open(temporary, "w") as handle:
            handle.write(text)
        os.replace(temporary, args.out)
        notes = [f"{len(runs)} sessions written to {args.out}, {failing} with negative slack"]
        return [], notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
