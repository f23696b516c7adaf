#!/usr/bin/env python3

import argparse
import hashlib
import sys
from pathlib import Path

import klayout.db as db

CrossReference = db.NetlistCrossReference
GOOD = (CrossReference.Match, CrossReference.MatchWithWarning)


def flat_counts(netlist):
    devices = {}
    instances = {}

    def visit(circuit):
        if circuit.name not in devices:
            count = sum(1 for _ in circuit.each_device())
            placed = 0
            for subcircuit in circuit.each_subcircuit():
                child = subcircuit.circuit_ref()
                visit(child)
                count += devices[child.name]
                placed += 1 + instances[child.name]
            devices[circuit.name] = count
            instances[circuit.name] = placed

    for circuit in netlist.each_circuit_top_down():
        visit(circuit)
    return devices, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lvsdb", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path, help="the rule deck's own log")
    parser.add_argument("--status", required=True, type=int)
    parser.add_argument("--gds", type=Path, help="the GDS as read, before the SRAM was boxed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--summary", required=True, type=Path)
    args = parser.parse_args()

    problems = []

    # RUN COMPLETE
    if args.status in (124, 137):
        problems.append(f"time-out (exit status {args.status})")
    elif args.status:
        problems.append(f"the runner exited with status {args.status}")
    log = args.log.read_text(errors="replace") if args.log.exists() else ""
    matched = "Congratulations! Netlists match." in log
    differ = "Netlists don't match" in log
    if not (matched or differ):
        problems.append("the deck gave no verdict")
    if not args.lvsdb.exists():
        problems.append(f"no report {args.lvsdb.name}")

    lines = []
    if args.gds:
        digest = hashlib.sha256(args.gds.read_bytes()).hexdigest() if args.gds.exists() else "missing"
        lines += [f"gds {args.gds} sha256 {digest}", ""]
    faults = {}
    if args.lvsdb.exists():
        lvs = db.LayoutVsSchematic()
        lvs.read(str(args.lvsdb))
        layout, schematic, xref = lvs.netlist(), lvs.reference, lvs.xref()
        if layout is None or schematic is None or xref is None:
            problems.append(f"{args.lvsdb.name} holds no comparison")
        else:
            boxes = {name.upper() for name in args.black_box}
            box_pins = []
            layout_devices, layout_instances = flat_counts(layout)
            schematic_devices, schematic_instances = flat_counts(schematic)
            lines.append(f"{'circuit':<34} {'status':<10} {'nets':>7} {'devices':>8} {'pins':>6} "
                         f"{'subcircuits':>11}")
            for pair in xref.each_circuit_pair():
                name = (pair.second() or pair.first()).name
                status = pair.status()
                counts = [sum(1 for item in each(pair) if item.status() not in GOOD)
                          for each in (xref.each_net_pair, xref.each_device_pair, xref.each_pin_pair,
                                       xref.each_subcircuit_pair)]
                if status not in GOOD or any(counts):
                    faults[name] = counts
                label = "match" if status in GOOD else str(status).split(".")[-1].lower()
                if name.upper() in boxes:
                    label += ", box"
                    box_pins.append(f"black box {name}: {pair.first().pin_count() if pair.first() else 0} pins in "
                                    f"the layout, {pair.second().pin_count() if pair.second() else 0} in the schematic")
                lines.append(f"{name:<34} {label:<10} " + " ".join(f"{count:>{width}}" for count, width in
                                                                   zip(counts, (7, 8, 6, 11))))
            lines.append("(counts are of unmatched items)")
            lines.append("")
            lines += box_pins
            top_layout = layout.circuit_by_name(args.top) or layout.circuit_by_name(args.top.upper())
            top_schematic = schematic.circuit_by_name(args.top) or schematic.circuit_by_name(args.top.upper())
            if top_layout is None or top_schematic is None:
                problems.append(f"{args.top} is missing from the layout or the schematic")
            else:
                for side, netlist, circuit, devices, instances in (
                        ("layout", layout, top_layout, layout_devices, layout_instances),
                        ("schematic", schematic, top_schematic, schematic_devices, schematic_instances)):
                    lines.append(f"{side:<9} devices {devices[circuit.name]:>9}, instances {instances[circuit.name]:>8}, "
                                 f"circuits {sum(1 for _ in netlist.each_circuit())}")
    if matched and faults:
        problems.append("the deck reported a match, but the cross-reference has unmatched items")
    if differ and not faults and not problems:
        problems.append("the deck reported a difference that the cross-reference does not show")

    lines += [f"problem {problem}" for problem in problems]
    args.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # VERDICT
    if problems:
        print(f"MERGED LVS FAIL: the check is incomplete ({problems[0]})")
        sys.exit(1)
    if differ or faults:
        print(f"MERGED LVS FAIL: netlists differ in {len(faults)} circuits ({', '.join(sorted(faults)[:5])})")
        sys.exit(1)
    boxes = f", {', '.join(args.black_box)} compared at its pins" if args.black_box else ""
    print(f"MERGED LVS PASS: netlists match{boxes}")


if __name__ == "__main__":
    main()
