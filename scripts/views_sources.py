#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import sys

# Checks whose results the views take: the parasitics and the port slacks.
NEEDED_CHECKS = ("parasitics", "slack")


def fail(message):
    sys.exit(f"views_sources: {message}")


def digest(path):
    summer = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            summer.update(block)
    return summer.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME REPORT", "FILE"),
                        help="a level's name, its sign-off report and the files that run must have read")
    parser.add_argument("--corners", nargs="+", required=True, help="view corner=sign-off corner, slowest first")
    parser.add_argument("--unread", action="store_true",
                        help="let a file that a partial sign-off run did not read pass, and say so")
    args = parser.parse_args()

    corners = [pair.split("=", 1) for pair in args.corners]
    faults = []
    lines = []
    for name, report_path, *files in args.level:
        if not os.path.isfile(report_path):
            fail(f"{name}: no sign-off report {report_path}; run make signoff")
        with open(report_path) as report_file:
            report = json.load(report_file)
        if report.get("name") != name:
            faults.append(f"{report_path} is the report of {report.get('name')}, not of {name}")
        skipped = [check for check in NEEDED_CHECKS if check in report.get("not_run", [])]
        if skipped:
            faults.append(f"{name}: the sign-off run left out {' '.join(skipped)}")
        failed = sorted(check for check, result in report.get("checks", {}).items() if result.get("status") == "fail")
        lines.append(f"{name}: sign-off {report.get('verdict')} ({report_path})"
                     + (f", failed: {' '.join(failed)}" if failed else "")
                     + (f", not run: {len(report.get('not_run', []))} checks" if report.get("not_run") else ""))

        # Every file that the views are made from must be the one that the run read.
        read = report.get("inputs", {})
        for path in files:
            key = os.path.normpath(path)
            if key not in read:
                if args.unread:
                    lines.append(f"{name}: {key} was not read by this sign-off run")
                    continue
                faults.append(f"{name}: the sign-off run did not read {key}")
            elif read[key] != digest(path):
                faults.append(f"{name}: {key} has changed since the sign-off run read it; run make signoff")
            else:
                lines.append(f"{name}: {key} {read[key][:12]} as signed off")

        # The corners are told apart by their wire capacitance, which falls from max to min RC.
        figures = report.get("figures", {})
        capacitances = []
        for view, corner in corners:
            figure = figures.get(f"wire_capacitance_{corner}_pf")
            spef = os.path.join(os.path.dirname(report_path), "parasitics", f"{corner}.spef")
            if figure is None or not os.path.isfile(spef):
                faults.append(f"{name}: no parasitics of corner {corner} ({spef})")
                continue
            capacitances.append(figure)
            lines.append(f"{name}: {view} parasitics {spef}, {figure:.1f} pF of wire")
        if len(capacitances) == len(corners) and capacitances != sorted(capacitances, reverse=True):
            faults.append(f"{name}: wire capacitance does not fall from {corners[0][1]} to {corners[-1][1]}")

    if faults:
        for fault in faults:
            print(f"views_sources: {fault}", file=sys.stderr)
        fail(f"{len(faults)} faults; the views are not made from what was signed off")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
