#!/usr/bin/env python3
"""Setup and hold of the whole design, timed flat through the partitions."""

import argparse
import concurrent.futures
import os
import re

from checklib import CheckError, exit_with, run_check, run_sta

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")

# func carries the end-of-life derate on the capture clock, func_fresh does not.
MODE_NOTES = {"func": "aged", "func_fresh": "fresh", "shift": "aged"}


def read_figure(text, pattern, log_path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise CheckError(f"no line '{pattern}' in {log_path}")
    value = match.group(1)
    if value.upper() in ("INF", "-INF"):
        raise CheckError(f"no path was timed for '{pattern}' (log {log_path})")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="kit.tcl of the technology setup")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="the top's parasitics, CORNER for the corner name")
    parser.add_argument("--block", required=True, help="module of the partitions")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True, help="the partition's parasitics, CORNER for the corner name")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--modes", default="func,func_fresh,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--max-unannotated", type=int, default=50,
                        help="most drivers without parasitics, which a wrong -path would leave")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--name", default="flat_timing")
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
        number = r"(-?[\d.]+|-?INF|-?inf)"
        # A driver with no load has no wire to extract (an open spare output),
        # so only drivers with loads count against the limit.
        unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        found = int(unannotated.group(1)) if unannotated else 0
        listed = re.findall(r"^FLAT UNANNOTATED (\S+) (\S+)$", text, re.M)
        if len(listed) != found:
            raise CheckError(f"{log_path}: {found} unannotated drivers found, {len(listed)} listed")
        return {
            "unannotated": sum(1 for _, loads in listed if loads != "0"),
            "loadless": sum(1 for _, loads in listed if loads == "0"),
            "blocks": int(read_figure(text, r"^FLAT BLOCKS (\d+)", log_path)),
            "setup_wns": read_figure(text, rf"^worst slack max {number}", log_path),
            "setup_tns": read_figure(text, rf"^tns max {number}", log_path),
            "hold_wns": read_figure(text, rf"^worst slack min {number}", log_path),
            "hold_tns": read_figure(text, rf"^tns min {number}", log_path),
        }

    def body():
        os.makedirs(args.work, exist_ok=True)
        runs = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {run: pool.submit(session, *run) for run in runs}
            results = {run: future.result() for run, future in futures.items()}
        notes = [f"{results[runs[0]]['blocks']} partitions timed flat; slack in ps; "
                 f"{results[runs[0]]['loadless']} drivers without load and without parasitics, not counted",
                 f"{'mode':<11} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} "
                 f"{'hold TNS':>10}  capture clock"]
        failures = []
        for (mode, corner), figures in results.items():
            notes.append(f"{mode:<11} {corner:<6} {figures['setup_wns']:>10.2f} {figures['setup_tns']:>11.2f} "
                         f"{figures['hold_wns']:>9.2f} {figures['hold_tns']:>10.2f}  {MODE_NOTES.get(mode, '')}")
            if figures["unannotated"] > args.max_unannotated:
                failures.append(f"{mode} at {corner}: {figures['unannotated']} drivers with loads without parasitics")
            if figures["setup_wns"] < 0:
                failures.append(f"setup in {mode} at {corner}: WNS {figures['setup_wns']:.2f} ps")
            if figures["hold_wns"] < 0:
                failures.append(f"hold in {mode} at {corner}: WNS {figures['hold_wns']:.2f} ps")
        return failures, notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
