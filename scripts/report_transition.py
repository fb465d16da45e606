#!/usr/bin/env python3
"""Worst data and clock slews of each level at each corner, against the transition limits."""

import argparse
import concurrent.futures
import os
import re

from checklib import CheckError, exit_with, read_text, run_check, run_sta

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "transition.tcl")


def kit_limit(kit_text, name):
    match = re.search(rf"^set {name} ([\d.]+)", kit_text, re.M)
    if not match:
        raise CheckError(f"the kit setup has no {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="kit.tcl of the technology setup")
    parser.add_argument("--level", action="append", nargs="+", required=True,
                        metavar="NAME NETLIST SPEF SDC [BLOCK_VIEW]",
                        help="a level; CORNER in the block's view stands for the corner name")
    parser.add_argument("--corners", default="SS,FF,TT")
    parser.add_argument("--count", type=int, default=5, help="pins listed of each kind")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="report_transition")
    args = parser.parse_args()

    def session(level, corner):
        if len(level) not in (4, 5):
            raise CheckError(f"--level takes a name, a netlist, parasitics, an SDC and maybe a view: {level}")
        name, netlist, spef, sdc = level[:4]
        view = level[4].replace("CORNER", corner) if len(level) == 5 else ""
        for path in [netlist, spef, sdc, args.kit] + ([view] if view else []):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        settings = {"SLEW_KIT": args.kit, "SLEW_CORNER": corner, "SLEW_COUNT": str(args.count),
                    "SLEW_TOP": name, "SLEW_NETLIST": netlist, "SLEW_SPEF": spef, "SLEW_SDC": sdc,
                    "SLEW_BLOCK_VIEW": view}
        log_path = os.path.join(args.work, f"{name}_{corner}.log")
        text = run_sta(args.sta, SCRIPT, settings, log_path, args.timeout)
        figures = {"pins": None, "over": {}, "worst": {"CLOCK": [], "DATA": []}}
        for line in text.splitlines():
            if not line.startswith("SLEW "):
                continue
            words = line.split()
            if len(words) == 3 and words[1] == "PINS":
                figures["pins"] = int(words[2])
            elif len(words) == 4 and words[1] == "OVER" and words[2] in ("CLOCK", "DATA"):
                figures["over"][words[2]] = int(words[3])
            elif len(words) == 4 and words[1] in ("CLOCK", "DATA"):
                figures["worst"][words[1]].append((float(words[2]), words[3]))
            else:
                raise CheckError(f"cannot read '{line}' in {log_path}")
        unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        if figures["pins"] is None or set(figures["over"]) != {"CLOCK", "DATA"} or not unannotated:
            raise CheckError(f"the pin count, the counts over the limits or the annotation is missing in {log_path}")
        if not figures["worst"]["CLOCK"] or not figures["worst"]["DATA"]:
            raise CheckError(f"no clock or no data pin was found in {log_path}")
        figures["unannotated"] = int(unannotated.group(1))
        figures["view"] = view
        return figures

    def body():
        kit_text = read_text(args.kit)
        limits = {"DATA": kit_limit(kit_text, "kit_max_slew_data"), "CLOCK": kit_limit(kit_text, "kit_max_slew_clock")}
        os.makedirs(args.work, exist_ok=True)
        runs = [(tuple(level), corner) for level in args.level for corner in args.corners.split(",")]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {run: pool.submit(session, *run) for run in runs}
            results = {run: future.result() for run, future in futures.items()}

        lines = [
            f"Late slews at every pin and port, from each level's final netlist and parasitics, mode func "
            f"with scan_en left free. Limits: {limits['DATA']:.0f} ps on data, {limits['CLOCK']:.0f} ps on clock pins.",
            "",
            f"{'level':<10} {'corner':<6} {'pins':>8} {'data worst':>10} {'over':>5} {'clock worst':>11} {'over':>5}  result",
        ]
        failing = 0
        for (level, corner), figures in results.items():
            data, clock = figures["worst"]["DATA"][0][0], figures["worst"]["CLOCK"][0][0]
            met = figures["over"]["DATA"] == 0 and figures["over"]["CLOCK"] == 0
            failing += not met
            lines.append(f"{level[0]:<10} {corner:<6} {figures['pins']:>8} {data:>10.2f} {figures['over']['DATA']:>5} "
                         f"{clock:>11.2f} {figures['over']['CLOCK']:>5}  {'met' if met else 'VIOLATED'}")
        for (level, corner), figures in results.items():
            lines += ["", f"== {level[0]} at {corner}: netlist {level[1]}, parasitics {level[2]}, "
                      f"{figures['unannotated']} drivers without parasitics"
                      + (f", blocks from {figures['view']}" if figures["view"] else "")]
            for kind in ("DATA", "CLOCK"):
                for slew, pin in figures["worst"][kind]:
                    lines.append(f"   {kind.lower():<5} {slew:8.2f} ps  {pin}")
        temporary = args.out + ".part"
        with open(temporary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        os.replace(temporary, args.out)
        return [], [f"{len(runs)} sessions written to {args.out}, {failing} over a limit"]

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
