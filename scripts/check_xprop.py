#!/usr/bin/env python3
"""Run the four-state bench and hold the top's control outputs to known values after reset."""

import argparse
import os
import re
import shlex
import subprocess

from checklib import CheckError, exit_with, read_text, run_check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="cell models, macro models, RTL and the bench")
    parser.add_argument("--top", default="xcheck_tb")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--name", default="xprop")
    args = parser.parse_args()

    def body():
        os.makedirs(args.work, exist_ok=True)
        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as output:
            for path in args.files:
                if not os.path.isfile(path):
                    raise CheckError(f"no file {path}")
                output.write(os.path.abspath(path) + "\n")
        log_path = os.path.join(args.work, "sim.log")
        command = shlex.split(args.sim) + ["-f", file_list, "--top", args.top]
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran past {args.timeout} s (log {log_path})")
        except OSError as error:
            raise CheckError(f"cannot start the simulator: {error}")
        log = read_text(log_path)
        verdict = re.search(r"XCHECK RESULT core_cycles (\d+) apb_cycles (\d+) unknown (\d+)", log)
        traffic = re.search(r"XCHECK TRAFFIC loads (\d+) results (\d+) drains (\d+) checks (\d+) answers (\d+)", log)
        if not verdict or not traffic:
            tail = "\n".join(log.splitlines()[-15:])
            raise CheckError(f"the simulation exited {result.returncode} without its result lines "
                             f"(log {log_path}):\n{tail}")
        core_cycles, apb_cycles, unknown = (int(value) for value in verdict.groups())
        loads, results, drains, checks, answers = (int(value) for value in traffic.groups())
        for line in re.findall(r"^XCHECK \d.*$", log, re.M):
            print(f"  {line}")
        notes = [f"{core_cycles} core and {apb_cycles} APB cycles watched; {loads} loads, {results} results, "
                 f"{drains} drains, {checks} checks, {answers} answers"]
        failures = []
        if result.returncode != 0:
            errors = re.findall(r"^ERROR: .*$", log, re.M)
            failures.append(f"the simulation exited {result.returncode}"
                            + (f" with {len(errors)} errors, first: {errors[0]}" if errors else ""))
        if unknown:
            failures.append(f"{unknown} unknown control output values after reset")
        if core_cycles < 100 or apb_cycles < 10:
            failures.append("too few cycles were watched")
        if min(results, drains, answers) == 0:
            failures.append("the bench made no load results, drains or check answers")
        return failures, notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
