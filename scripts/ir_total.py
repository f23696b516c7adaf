#!/usr/bin/env python3
import argparse
import json
import math
import sys

# Sign-off gives each level's worst drop at the workload power. A partition's drop adds to
# the top's at its pins, and static drop scales with current, so the sum is scaled to the
# power of the limit.
POWER_SCALE = 1.25
LIMIT_PCT = 2.0
FIGURE = "ir_drop_pct"


def level_drop(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL  cannot read {path}: {error}")
    figures = report.get("figures") or {}
    value = figures.get(FIGURE)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise SystemExit(f"FAIL  {path} has no figure {FIGURE} (verdict {report.get('verdict')})")
    return report.get("name", path), float(value)


def main():
    parser = argparse.ArgumentParser(description="static IR drop of both levels against the block limit")
    parser.add_argument("top", help="report.json of the top's sign-off run")
    parser.add_argument("partition", help="report.json of the partition's sign-off run")
    arguments = parser.parse_args()

    levels = [level_drop(arguments.top), level_drop(arguments.partition)]
    at_workload = sum(value for _, value in levels)
    scaled = at_workload * POWER_SCALE

    print(f"{'level':<16} {'drop at workload':>17}")
    for name, value in levels:
        print(f"{name:<16} {value:>16.3f}%")
    print(f"{'sum':<16} {at_workload:>16.3f}%")
    verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  ir_total {scaled:.3f}% at {POWER_SCALE} times the workload power, limit {LIMIT_PCT}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
