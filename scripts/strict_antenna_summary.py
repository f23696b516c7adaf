#!/usr/bin/env python3
"""Summary of an antenna deck's run: markers per rule, and a verdict.

The run passes only when the runner exited 0, the report holds every rule that the deck
writes (read from the deck's own text), and no rule has a marker. A missing report, a
missing rule, an unparsed item or a runner error fails it.
"""

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d*)?(?:e-?\d+)?),(-?\d+(?:\.\d*)?(?:e-?\d+)?)")


# Rule names as the deck writes them: plain outputs, and the metal and via steps.
def expected_rules(deck_text):
    rules = re.findall(r"\.output\(\s*'(Ant\.\w+)'", deck_text)
    metals = re.findall(r"met_name:\s*'(\w+)'", deck_text)
    vias = re.findall(r"via_name:\s*'(\w+)'", deck_text)
    if "Ant.b_#{met_name}" in deck_text:
        rules += [f"Ant.{kind}_{name}" for name in metals for kind in ("b", "e")]
    if "Ant.d_#{via_name}" in deck_text:
        rules += [f"Ant.{kind}_{name}" for name in vias for kind in ("d", "f")]
    return rules


def read_report(report):
    rules, items, problems = [], [], []
    tree = ElementTree.parse(report)
    root = tree.getroot()
    categories = root.find("categories")
    if categories is None:
        problems.append("the report has no categories")
    else:
        rules = [category.findtext("name") for category in categories.findall("category")]
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        points = []
        for value in item.iter("value"):
            points += [(float(x), float(y)) for x, y in NUMBER_PAIR.findall(value.text or "")]
        if not category or not points:
            problems.append(f"an item without rule or place: {ElementTree.tostring(item)[:120]!r}")
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        items.append((category, cell, (min(xs), min(ys), max(xs), max(ys))))
    return rules, items, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--deck", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--status", required=True, type=int)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--label", default="STRICT ANTENNA")
    args = parser.parse_args()

    problems = []
    if args.status in (124, 137):
        problems.append(f"time-out (exit status {args.status})")
    elif args.status != 0:
        problems.append(f"the deck exited with status {args.status}")
    log = args.log.read_text(errors="replace") if args.log.exists() else ""
    if not log:
        problems.append(f"no log at {args.log}")
    for line in log.splitlines():
        if "ERROR" in line or "Traceback" in line or "RuntimeError" in line:
            problems.append(f"deck error: {line.strip()[:160]}")

    deck_text = args.deck.read_text(errors="replace") if args.deck.exists() else ""
    expected = expected_rules(deck_text)
    if not expected:
        problems.append(f"no rule names read from the deck {args.deck}")

    rules, items = [], []
    if not args.report.exists():
        problems.append(f"no report at {args.report}")
    else:
        try:
            rules, items, report_problems = read_report(args.report)
            problems += report_problems
        except ElementTree.ParseError as error:
            problems.append(f"report unreadable: {error}")
    missing = [rule for rule in expected if rule not in rules]
    if args.report.exists() and missing:
        problems.append(f"{len(missing)} of {len(expected)} rules missing from the report: {' '.join(missing)}")

    digest = hashlib.sha256(args.gds.read_bytes()).hexdigest() if args.gds.exists() else "none"
    counts = {}
    for rule, _, _ in items:
        counts[rule] = counts.get(rule, 0) + 1
    lines = [f"layout {args.gds.name} (top cell {args.topcell}), sha256 {digest}",
             f"deck {args.deck}",
             f"rules in the report: {len(rules)} of {len(expected)} expected; markers: {len(items)}"]
    for rule in sorted(counts):
        lines.append(f"  {rule}: {counts[rule]}")
    for rule, cell, box in items[:40]:
        lines.append(f"  marker {rule} in {cell} at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")
    if len(items) > 40:
        lines.append(f"  ... {len(items) - 40} more markers")
    for problem in problems:
        lines.append(f"problem: {problem}")
    passed = not problems and not items and len(rules) > 0
    verdict = f"{args.label} {'PASS' if passed else 'FAIL'}: {len(items)} markers in {len(rules)} rules"
    if problems:
        verdict += f", {len(problems)} problems"
    lines.append(verdict)
    args.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
