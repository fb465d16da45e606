#!/usr/bin/env python3
"""Static IR drop of the partition and the top, each within its share and added within the total."""

import argparse
import json
import re

from checklib import CheckError, exit_with, read_text, run_check


def level_drops(path):
    """Worst drop in percent, and the drop of each rail where the report gives it."""
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    if "ir" in report.get("not_run", []):
        raise CheckError(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the ir check ended as {check.get('status')}")
    worst = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
    if worst is None:
        raise CheckError(f"{path} has no figure ir_drop_pct")
    rails = {}
    for key, value in {**report.get("figures", {}), **check.get("figures", {})}.items():
        match = re.fullmatch(r"ir_drop_(\w+?)_pct", key)
        if match:
            rails[match.group(1)] = float(value)
    for item in check.get("items", []):
        match = re.search(r"([\d.]+)\s*%", item.get("text", ""))
        if match and re.fullmatch(r"(\w+/)?(VDD|VSS)\w*", item.get("name", "")):
            rails[item["name"].split("/")[-1]] = float(match.group(1))
    return float(worst), rails, report.get("verdict")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--block-pct", type=float, default=0.3)
    parser.add_argument("--top-pct", type=float, default=1.7)
    parser.add_argument("--total-pct", type=float, default=2.0)
    parser.add_argument("--name", default="ir_levels")
    args = parser.parse_args()

    def body():
        block_worst, block_rails, block_verdict = level_drops(args.block)
        top_worst, top_rails, top_verdict = level_drops(args.top)
        failures = []
        notes = [f"partition {block_worst:.3f}% (share {args.block_pct}%), top {top_worst:.3f}% "
                 f"(share {args.top_pct}%), runs {block_verdict} and {top_verdict}"]
        if block_worst > args.block_pct:
            failures.append(f"the partition drops {block_worst:.3f}%, above its {args.block_pct}%")
        if top_worst > args.top_pct:
            failures.append(f"the top drops {top_worst:.3f}%, above its {args.top_pct}%")

        # Rail by rail where both reports name the rails, else worst plus worst.
        shared = sorted(set(block_rails) & set(top_rails))
        if shared:
            sums = {rail: block_rails[rail] + top_rails[rail] for rail in shared}
        else:
            sums = {"worst rail": block_worst + top_worst}
        for rail, total in sums.items():
            notes.append(f"{rail}: {total:.3f}% of {args.total_pct}% in both levels")
            if total > args.total_pct:
                failures.append(f"{rail} drops {total:.3f}% through both levels, above {args.total_pct}%")
        return failures, notes

    exit_with(run_check(args.name, body))


if __name__ == "__main__":
    main()
