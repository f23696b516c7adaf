#!/usr/bin/env python3
"""Summary of the front end's core reset sweep: outcomes, failing windows and a verdict."""
import argparse
import collections
import re
import sys

TRIAL = re.compile(r"^TRIAL (write|read) (\d+\.\d\d) (before|held|in-reset|hang|error) (-?\d+\.\d\d) (ok|FAIL (.+))$")
DONE = re.compile(r"^SWEEP DONE \d+ trials$")
TIMING_CHECK = re.compile(r"warning: timing check (\$\w+) failed in (\S+) at tick")
HEX = re.compile(r"\b[0-9a-fx]{8}\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--step-ps", type=int, required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    trials = {mode: {} for mode in args.mode}
    problems = []
    checks = collections.Counter()
    for path in args.logs:
        with open(path) as log:
            lines = log.read().splitlines()
        if not any(DONE.match(line) for line in lines):
            problems.append(f"{path}: no SWEEP DONE line")
        for line in lines:
            match = TRIAL.match(line)
            if match:
                mode, fall, outcome, ack, status, verdict = match.groups()
                if mode not in trials:
                    problems.append(f"{path}: trial of a mode not asked for: {line}")
                    continue
                index = round((float(fall) - args.from_ns) * 1000 / args.step_ps)
                if index in trials[mode]:
                    problems.append(f"{path}: trial {mode} {fall} seen twice")
                trials[mode][index] = (float(fall), outcome, float(ack), verdict)
                continue
            if DONE.match(line):
                continue
            match = TIMING_CHECK.search(line)
            if match:
                checks[(match.group(1), match.group(2))] += 1
                continue
            problems.append(f"{path}: line not understood: {line[:160]}")

    expected = round((args.to_ns - args.from_ns) * 1000 / args.step_ps) + 1
    failed = 0
    for mode in args.mode:
        found = trials[mode]
        missing = [index for index in range(expected) if index not in found]
        if missing:
            problems.append(f"{mode}: {len(missing)} of {expected} trials missing")
        outcomes = collections.Counter(outcome for _, outcome, _, _ in found.values())
        print(f"{mode}: {len(found)} trials from {args.from_ns:.2f} to {args.to_ns:.2f} ns in {args.step_ps} ps steps: "
              + ", ".join(f"{outcomes[name]} {name}" for name in ("before", "held", "in-reset", "hang", "error")))
        lags = [ack - fall for fall, outcome, ack, _ in found.values() if outcome == "before" and ack > fall]
        if lags:
            print(f"{mode}: {len(lags)} acknowledged with the reset, at most {max(lags):.2f} ns after it fell")

        # failing windows: runs of neighbouring trials with the same kind of failure
        window = None
        for index in sorted(found):
            fall, outcome, _, verdict = found[index]
            kind = None if verdict is None else f"{outcome}: {HEX.sub('#', verdict)}"
            if window and kind == window["kind"] and index == window["last"] + 1:
                window["last"] = index
                window["to"] = fall
                window["count"] += 1
                continue
            if window:
                report(mode, window)
            window = None
            if kind:
                window = {"kind": kind, "first": index, "last": index, "from": fall, "to": fall, "count": 1,
                          "example": f"{outcome}: {verdict}"}
        if window:
            report(mode, window)
        failed += sum(1 for _, _, _, verdict in found.values() if verdict is not None)

    for (check, instance), count in sorted(checks.items()):
        print(f"timing check {check} reported {count} times at {instance} (no unknown value, by design of the run)")
    for problem in problems:
        print(f"problem: {problem}")
    if failed or problems:
        print(f"FRONT END SWEEP FAIL: {failed} failing trials, {len(problems)} problems")
        return 1
    print(f"FRONT END SWEEP PASS: every trial ended in an outcome that the interface allows")
    return 0


def report(mode, window):
    print(f"window {mode} {window['from']:.2f} to {window['to']:.2f} ns ({window['count']} trials): {window['example']}")


if __name__ == "__main__":
    sys.exit(main())
