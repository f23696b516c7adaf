#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

TABLE_FOLDERS = ("feol", "beol", "forbidden", "geometry", "pin")
EXTRA_DECKS = ("density", "sg13g2_maximal")
NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d*)?(?:e-?\d+)?),(-?\d+(?:\.\d*)?(?:e-?\d+)?)")
BANNER = ("Violations were detected", "Violated rules are", "=====")


# Table names as the kit's runner derives them, 5_5_activ.drc giving activ
def expected_tables(deck):
    tables = [path.stem.split("_", 2)[2] if path.stem.count("_") >= 2 else path.stem
              for folder in TABLE_FOLDERS for path in sorted((deck / "rule_decks" / folder).glob("*.drc"))]
    return tables + list(EXTRA_DECKS)


def sram_boxes(gds, topcell, sram):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None or layout.cell(sram) is None:
        return None, []
    cells = {sram}
    cells.update(layout.cell(index).name for index in layout.cell(sram).called_cells())
    boxes = []
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        if iterator.inst_cell().name == sram:
            boxes.append((iterator.dtrans() * iterator.inst_dtrans()) * iterator.inst_cell().dbbox())
        iterator.next()
    return cells, boxes


def inside(points, boxes):
    if not points:
        return False
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    marker = db.DBox(min(xs), min(ys), max(xs), max(ys))
    return any(box.contains(marker.p1) and box.contains(marker.p2) for box in boxes)


# {rule: [markers, markers inside the SRAM]}
def read_markers(report, topcell, sram_cells, boxes):
    rules = {}
    category = cell = None
    points = []
    for event, element in ElementTree.iterparse(report, events=("end",)):
        tag = element.tag
        text = (element.text or "").strip()
        if tag == "category" and category is None and text:
            category = text.strip("'")
        elif tag == "cell" and cell is None and text:
            cell = text
        elif tag == "value" and element.text:
            points += [(float(x), float(y)) for x, y in NUMBER_PAIR.findall(element.text)]
        elif tag == "item":
            if category is not None:
                counts = rules.setdefault(category, [0, 0])
                counts[0] += 1
                if cell in sram_cells or (cell == topcell and inside(points, boxes)):
                    counts[1] += 1
            category = cell = None
            points = []
            element.clear()
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", required=True, type=Path)
    parser.add_argument("--deck", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--status", required=True, type=int)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--known-rule", default="metal1_pin_Offgrid",
                        help="the kit SRAM's own rule, counted apart when its markers lie inside an SRAM")
    parser.add_argument("--summary", required=True, type=Path)
    args = parser.parse_args()

    stem = Path(args.gds).stem
    problems = []

    # RUN COMPLETE
    if args.status == 124 or args.status == 137:
        problems.append(f"time-out (exit status {args.status})")
    elif args.status not in (0, 1):
        problems.append(f"the runner exited with status {args.status}")
    log = args.log.read_text(errors="replace") if args.log.exists() else ""
    for line in log.splitlines():
        if "| ERROR" in line and not any(text in line for text in BANNER) or "Traceback" in line:
            problems.append(f"runner error: {line.split('|')[-1].strip()[:160]}")
    unfinished = []
    tables = expected_tables(args.deck)
    for table in tables:
        table_log = args.run_dir / f"{stem}_{args.topcell}_{table}.log"
        if not table_log.exists() or " completed in " not in table_log.read_text(errors="replace"):
            unfinished.append(table)
    if unfinished:
        problems.append(f"{len(unfinished)} of {len(tables)} decks did not finish: {' '.join(unfinished)}")
    report = args.run_dir / f"{stem}_{args.topcell}_full.lyrdb"
    if not report.exists():
        problems.append(f"no report {report.name}")

    # MARKERS
    rules = {}
    sram_cells, boxes = sram_boxes(args.gds, args.topcell, args.sram)
    if sram_cells is None:
        problems.append(f"{args.gds} has no cell {args.topcell} or {args.sram}")
    elif report.exists():
        try:
            rules = read_markers(report, args.topcell, sram_cells, boxes)
        except ElementTree.ParseError as error:
            problems.append(f"cannot read {report.name}: {error}")
    if args.status == 1 and not rules and not problems:
        problems.append("the runner reported violations, but the report holds no marker")
    if args.status == 0 and rules:
        problems.append("the runner passed, but the report holds markers")

    known = rules.get(args.known_rule, [0, 0])[1]
    total = sum(count for count, _ in rules.values())
    others = total - known

    digest = hashlib.sha256(Path(args.gds).read_bytes()).hexdigest() if Path(args.gds).exists() else "missing"
    lines = [f"gds {args.gds} sha256 {digest}", f"decks {len(tables) - len(unfinished)} of {len(tables)} finished, "
             f"extra rules included", f"{args.sram} instances {len(boxes)}", "",
             f"{'rule':<32} {'markers':>9} {'in SRAM':>9}"]
    for rule, (count, in_sram) in sorted(rules.items()):
        lines.append(f"{rule:<32} {count:>9} {in_sram:>9}")
    lines += [f"{'total':<32} {total:>9}", "", f"kit SRAM {args.known_rule} {known}", f"other markers {others}"]
    lines += [f"problem {problem}" for problem in problems]
    args.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:]))

    # VERDICT
    # The kit SRAM's markers are counted apart but still fail the check, since the kit
    # gives no waiver for them.
    if problems:
        print(f"MERGED DRC FAIL: the check is incomplete ({problems[0]}), {total} markers read")
        sys.exit(1)
    if total:
        print(f"MERGED DRC FAIL: {total} markers in {len(rules)} rules "
              f"({known} of them the kit SRAM's own {args.known_rule}, {others} others)")
        sys.exit(1)
    print(f"MERGED DRC PASS: 0 markers, {len(tables)} decks finished")


if __name__ == "__main__":
    main()
