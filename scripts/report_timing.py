#!/usr/bin/env python3
"""Worst setup and hold paths of every mode and corner, timed flat through the partitions."""

import argparse
import concurrent.futures
import os
import re
import textwrap

from check_flat_timing import MODE_NOTES, SCRIPT, read_figure
from checklib import CheckError, exit_with, run_check, run_sta

NUMBER = r"(-?[\d.]+|-?INF|-?inf)"
PATH = re.compile(r"^Startpoint: .*?^\s*-?[\d.]+\s+slack \((?:MET|VIOLATED)\)[^\n]*", re.M | re.S)
UNANNOTATED = re.compile(r"^FLAT UNANNOTATED (\S+) (\S+)$", re.M)
PARTIAL = re.compile(r"^FLAT PARTIAL LOAD (\S+) (\S+)$", re.M)
CAPACITANCE_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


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


def unannotated_drivers(text, log_path):
    """Drivers without parasitics by name, with the loads each drives, and the loads missing from annotated nets."""
    count = int(read_figure(text, r"^Found (\d+) unannotated drivers", log_path))
    partial_count = int(read_figure(text, r"^Found (\d+) partially unannotated drivers", log_path))
    drivers = dict(UNANNOTATED.findall(text))
    partial = PARTIAL.findall(text)
    if len(drivers) != count or len({driver for driver, _ in partial}) != partial_count:
        raise CheckError(f"the unannotated drivers listed do not match their counts in {log_path}")
    return drivers, partial


def spef_nets(path):
    """Total capacitance in pF of each net of a SPEF file, by net name."""
    names, nets, scale, in_map = {}, {}, None, False
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                continue
            if line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                nets[names.get(name, name)] = float(total)
            elif line.startswith("*C_UNIT"):
                _, size, unit = line.split()[:3]
                scale = float(size) * CAPACITANCE_UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line[1:2].isdigit():
                if in_map:
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
            elif line[1:2].isalpha():
                in_map = False
    if scale is None or not nets:
        raise CheckError(f"no capacitance unit or no net in {path}")
    return {name: total * scale for name, total in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="kit.tcl of the technology setup")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True)
    parser.add_argument("--signoff-top-spef", help="the sign-off run's parasitics of the top, CORNER for the corner name")
    parser.add_argument("--signoff-block-spef", help="the sign-off run's parasitics of the partition")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--modes", default="func,func_fresh,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="report_timing")
    args = parser.parse_args()

    extractions = {"hand-off": (args.top_spef, args.block_spef)}
    if args.signoff_top_spef or args.signoff_block_spef:
        if not (args.signoff_top_spef and args.signoff_block_spef):
            parser.error("the sign-off parasitics need both --signoff-top-spef and --signoff-block-spef")
        extractions["sign-off"] = (args.signoff_top_spef, args.signoff_block_spef)

    def session(mode, corner, extraction):
        suffix = "" if extraction == "hand-off" else "_signoff"
        log_path = os.path.join(args.work, f"{mode}_{corner}{suffix}.log")
        top_spef, block_spef = extractions[extraction]
        settings = {
            "FLAT_KIT": args.kit, "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_REPORT": "slack",
            "FLAT_TOP": args.top, "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_BLOCK": args.block,
            "FLAT_BLOCK_NETLIST": args.block_netlist, "FLAT_SDC": args.sdc,
            "FLAT_TOP_SPEF": top_spef.replace("CORNER", corner),
            "FLAT_BLOCK_SPEF": block_spef.replace("CORNER", corner),
        }
        for key in ("FLAT_TOP_NETLIST", "FLAT_BLOCK_NETLIST", "FLAT_TOP_SPEF", "FLAT_BLOCK_SPEF", "FLAT_SDC", "FLAT_KIT"):
            if not os.path.isfile(settings[key]):
                raise CheckError(f"no file {settings[key]}")
        text = run_sta(args.sta, SCRIPT, settings, log_path, args.timeout)
        drivers, partial = unannotated_drivers(text, log_path)
        return {
            "log": log_path,
            "spef": (settings["FLAT_TOP_SPEF"], settings["FLAT_BLOCK_SPEF"]),
            "drivers": drivers,
            "partial": partial,
            "blocks": int(read_figure(text, r"^FLAT BLOCKS (\d+)", log_path)),
            "setup_wns": read_figure(text, rf"^worst slack max {NUMBER}", log_path),
            "setup_tns": read_figure(text, rf"^tns max {NUMBER}", log_path),
            "hold_wns": read_figure(text, rf"^worst slack min {NUMBER}", log_path),
            "hold_tns": read_figure(text, rf"^tns min {NUMBER}", log_path),
            "paths": worst_paths(text, log_path),
        }

    def body():
        os.makedirs(args.work, exist_ok=True)
        pairs = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]
        runs = [(mode, corner, extraction) for extraction in extractions for mode, corner in pairs]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {run: pool.submit(session, *run) for run in runs}
            results = {run: future.result() for run, future in futures.items()}

        # Drivers without parasitics
        # Only a driver with no load may go without parasitics. Any other stops the
        # report, because its net would be timed with pin loads alone.
        failures = []
        for (mode, corner, extraction), figures in results.items():
            loaded = [f"{driver} ({loads} loads)" for driver, loads in figures["drivers"].items() if loads != "0"]
            loaded += [f"{driver} to {load}" for driver, load in figures["partial"]]
            if loaded:
                failures.append(f"{mode} at {corner} with the {extraction} parasitics: {len(loaded)} driven nets "
                                f"without parasitics, such as {', '.join(loaded[:5])} (log {figures['log']})")
        if failures:
            return failures, []

        first = results[runs[0]]
        lines = [
            f"{args.top}: setup and hold timed flat, {first['blocks']} instances of {args.block} "
            "from their own netlist and parasitics",
            f"netlists {args.top_netlist}, {args.block_netlist}",
            f"parasitics {args.top_spef}, {args.block_spef} (hand-off)",
        ]
        if "sign-off" in extractions:
            lines.append(f"parasitics {args.signoff_top_spef}, {args.signoff_block_spef} "
                         "(sign-off, as timed by the project's flat check)")
        lines += [
            f"constraints {args.sdc} by mode (func aged, func_fresh without the aging derate, shift aged)",
            "",
            "Slack in ps, with the hand-off parasitics.",
            "",
            f"{'mode':<11} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10} "
            f"{'unannotated':>11}  derate   result",
        ]
        violated = 0
        for mode, corner in pairs:
            figures = results[(mode, corner, "hand-off")]
            met = figures["setup_wns"] >= 0 and figures["hold_wns"] >= 0
            violated += not met
            lines.append(f"{mode:<11} {corner:<6} {figures['setup_wns']:>10.2f} {figures['setup_tns']:>11.2f} "
                         f"{figures['hold_wns']:>9.2f} {figures['hold_tns']:>10.2f} {len(figures['drivers']):>11}  "
                         f"{MODE_NOTES.get(mode, ''):<8} {'met' if met else 'VIOLATED'}")

        # Against the sign-off extraction
        if "sign-off" in extractions:
            lines += [
                "",
                "The project's flat check times the same layouts with the sign-off run's extraction. Each pair of",
                "sessions below reads the same netlists and constraints, so the slack differs only by the parasitics.",
                "",
                f"{'':<18}{'setup WNS':^31}   {'hold WNS':^31}".rstrip(),
                f"{'mode':<11} {'corner':<6} {'hand-off':>9} {'sign-off':>9} {'difference':>10}   "
                f"{'hand-off':>9} {'sign-off':>9} {'difference':>10}",
            ]
            for mode, corner in pairs:
                handoff = results[(mode, corner, "hand-off")]
                signoff = results[(mode, corner, "sign-off")]
                setup_change = handoff["setup_wns"] - signoff["setup_wns"]
                hold_change = handoff["hold_wns"] - signoff["hold_wns"]
                lines.append(f"{mode:<11} {corner:<6} {handoff['setup_wns']:>9.2f} {signoff['setup_wns']:>9.2f} "
                             f"{setup_change:>+10.2f}   {handoff['hold_wns']:>9.2f} {signoff['hold_wns']:>9.2f} "
                             f"{hold_change:>+10.2f}")
            lines += [
                "",
                "Total capacitance in pF of the nets that both extractions hold",
                "",
                f"{'level':<10} {'corner':<6} {'nets':>7} {'hand-off':>9} {'sign-off':>9} {'difference':>10}  "
                "nets in one only",
            ]
            summaries = {}
            single = {}
            for corner in args.corners.split(","):
                handoff = results[(pairs[0][0], corner, "hand-off")]["spef"]
                signoff = results[(pairs[0][0], corner, "sign-off")]["spef"]
                for level, handoff_path, signoff_path in zip((args.top, args.block), handoff, signoff):
                    for path in (handoff_path, signoff_path):
                        if path not in summaries:
                            summaries[path] = spef_nets(path)
                    handoff_nets, signoff_nets = summaries[handoff_path], summaries[signoff_path]
                    common = handoff_nets.keys() & signoff_nets.keys()
                    handoff_total = sum(handoff_nets[name] for name in common)
                    signoff_total = sum(signoff_nets[name] for name in common)
                    only = [f"{name} (hand-off)" for name in sorted(handoff_nets.keys() - common)]
                    only += [f"{name} (sign-off)" for name in sorted(signoff_nets.keys() - common)]
                    single.setdefault(level, {}).update(dict.fromkeys(only))
                    lines.append(f"{level:<10} {corner:<6} {len(common):>7} {handoff_total:>9.2f} {signoff_total:>9.2f} "
                                 f"{100 * (handoff_total / signoff_total - 1):>+9.1f}%  {len(only):>16}")
            for level, names in single.items():
                if names:
                    listed = list(names)
                    more = f" and {len(listed) - 20} more" if len(listed) > 20 else ""
                    lines += [""] + textwrap.wrap(f"Nets of {level} in one extraction only: "
                                                  f"{', '.join(listed[:20])}{more}", 100)
        else:
            lines += ["", "No sign-off parasitics were given, so the slack was not compared with the project's flat check."]

        # Drivers without parasitics, by extraction
        lines += [
            "",
            "Drivers without parasitics. Each drives no leaf pin and no output port, so its net has no wire and",
            "the extraction wrote no parasitics for it. No path is timed through it.",
        ]
        for extraction in extractions:
            drivers = sorted({driver for (_, _, name), figures in results.items() if name == extraction
                              for driver in figures["drivers"]})
            lines += ["", f"{extraction} parasitics: {len(drivers)} drivers without a load", ""]
            lines += [f"  {driver:<40} {'input port' if '/' not in driver else 'cell output'}, no load"
                      for driver in drivers]

        for mode, corner in pairs:
            figures = results[(mode, corner, "hand-off")]
            for kind, check in (("max", "setup"), ("min", "hold")):
                lines += ["", f"== {mode} at {corner}: worst {check} path of each path group", ""]
                lines += [path + "\n" for path in figures["paths"][kind]]
        text = "\n".join(lines) + "\n"
        temporary = args.out + ".part"
        with open(temporary, "w") as handle:
            handle.write(text)
        os.replace(temporary, args.out)
        notes = [f"{len(runs)} sessions written to {args.out}, {violated} of {len(pairs)} with negative slack"]
        return [], notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
