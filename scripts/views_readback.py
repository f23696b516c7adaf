#!/usr/bin/env python3

import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"READBACK FAIL: {message}")


# WRAPPER
# A top that places the block's Liberty cell under the block's own port names, so that
# the hand-off constraints read as they stand.
def wrapper(args):
    with open(args.netlist) as netlist:
        text = netlist.read()
    match = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{args.netlist} has no module {args.top}")
    ports = [port.strip() for port in match.group(1).split(",")]
    declared = {name: (direction, bus or "")
                for direction, bus, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;",
                                                       match.group(2), re.M)}
    if not ports or set(ports) != set(declared):
        fail(f"the ports of {args.top} are not all declared")
    lines = [f"module views_wrapper ({', '.join(ports)});"]
    lines += [f" {declared[port][0]} {declared[port][1]}{port};" for port in ports]
    lines.append(f" {args.top} u_block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


# PORT SLACKS
# The sign-off gives the worst path of every endpoint. An output port's figure is its own;
# an input port's is the worst of the endpoints whose worst path starts at it, so a port
# whose worst endpoint is led by another start ("shadowed") is held to the flat reading of
# the views instead, and that endpoint's own worst path must be no better.
def signoff_slacks(path):
    ports = {}
    ends = {}
    with open(path) as table:
        rows = [line.rstrip("\n").split("\t") for line in table]
    for row in rows:
        if row[0] == "port":
            ports[row[1]] = {"direction": row[2], "clock": row[5] == "1"}
    if not ports:
        fail(f"{path} lists no port")
    worst = {}
    for row in rows:
        if row[0] != "slack":
            continue
        side, _, _, slack, end, start = row[1:7]
        slack = float(slack)
        if (end, side) not in ends or slack < ends[(end, side)][0]:
            ends[(end, side)] = (slack, start)
        port = end if ports.get(end, {}).get("direction") == "output" else start
        if ports.get(port, {}).get("direction") in ("input", "output"):
            worst[(port, side)] = min(worst.get((port, side), float("inf")), slack)
    return ports, worst, ends


def port_slacks(path):
    found = {}
    with open(path) as table:
        for line in table:
            port, _, side, slack, far = line.rstrip("\n").split("\t")
            found[(port, side)] = (float(slack), far)
    if not found:
        fail(f"{path} holds no port slack")
    return found


def slacks(args):
    failed = False
    print(f"{'corner':<6} {'side':<5} {'ports':>5} {'matched':>7} {'shadowed':>8} {'worst model':>11} "
          f"{'worst sign-off':>14} {'largest difference':>18}  port")
    for corner, model_path, flat_path, signoff_path in args.corner:
        ports, reference, ends = signoff_slacks(signoff_path)
        model = port_slacks(model_path)
        flat = port_slacks(flat_path)
        judged = corner in args.judged
        for side in ("max", "min"):
            faults = []
            matched = []
            shadowed = []
            for port, facts in sorted(ports.items()):
                if facts["clock"] or port in args.unbudgeted:
                    continue
                key = (port, side)
                theirs = reference.get(key)
                if key not in model:
                    if theirs is not None:
                        faults.append((float("inf"), f"{port}: the model gives no slack, the sign-off {theirs:.4f}"))
                    continue
                mine = model[key][0]
                if theirs is not None and abs(mine - theirs) <= args.tolerance:
                    matched.append((port, mine, theirs))
                    continue
                if facts["direction"] == "input" and (theirs is None or mine < theirs - args.tolerance) and key in flat:
                    flat_slack, end = flat[key]
                    end_slack, end_start = ends.get((end, side), (None, None))
                    if (abs(mine - flat_slack) <= args.tolerance and end_slack is not None
                            and end_start != port and end_slack <= mine + args.tolerance):
                        shadowed.append(port)
                        continue
                    faults.append((abs(mine - flat_slack), f"{port}: model {mine:.4f}, flat {flat_slack:.4f} to {end}, "
                                                           f"whose sign-off worst is {end_slack} from {end_start}"))
                    continue
                faults.append((abs(mine - theirs) if theirs is not None else float("inf"),
                               f"{port}: model {mine:.4f}, sign-off {theirs}"))
            if not matched:
                fail(f"{corner} {side}: no port matched the sign-off")
            port, mine, theirs = max(matched, key=lambda entry: abs(entry[1] - entry[2]))
            print(f"{corner:<6} {side:<5} {len(matched) + len(shadowed) + len(faults):>5} {len(matched):>7} "
                  f"{len(shadowed):>8} {min(entry[1] for entry in matched):11.4f} "
                  f"{min(entry[2] for entry in matched):14.4f} {mine - theirs:+18.4f}  {port}"
                  + (f"  {len(faults)} over" if faults else ""))
            if shadowed:
                print(f"{'':<13}shadowed: {' '.join(shadowed)}")
            for _, fault in sorted(faults, reverse=True)[:5]:
                print(f"{'':<13}{fault}")
            failed = failed or (judged and bool(faults))
    print(f"not compared: {' '.join(args.unbudgeted)}, bounded by set_max_delay alone")
    if failed:
        fail(f"the model's port slacks are not within {args.tolerance} ns of the sign-off's "
             f"at {' and '.join(args.judged)}")
    print(f"readback: the model's port slacks lie within {args.tolerance} ns of the sign-off's "
          f"at {' and '.join(args.judged)}")


# LEF AGAINST GDS
def layer_map(path):
    pins, labels, outline = {}, {}, None
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, kinds, layer, datatype = fields
            if name == "NAME" and kinds.endswith("/PIN"):
                labels[kinds[:-4]] = (int(layer), int(datatype))
            elif name == "DIEAREA":
                outline = (int(layer), int(datatype))
            elif kinds == "PIN,LEFPIN":
                pins[name] = (int(layer), int(datatype))
    if not (pins and labels and outline):
        fail(f"{path} maps no pins, labels or die area")
    return pins, labels, outline


def lef_view(path, macro, scale):
    with open(path) as lef:
        text = lef.read()
    match = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.M | re.S)
    if not match:
        fail(f"{path} has no macro {macro}")
    block = match.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", block, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", block, re.M)
    x0, y0 = (-round(float(value) * scale) for value in origin.groups()) if origin else (0, 0)
    outline = (x0, y0, x0 + round(float(size.group(1)) * scale), y0 + round(float(size.group(2)) * scale))
    pins = collections.defaultdict(set)
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", block, re.M | re.S):
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                pins[name].add((layer, tuple(round(float(value) * scale) for value in found.groups())))
    return outline, pins


def layout(args):
    import klayout.db as db

    pin_layers, label_layers, outline_layer = layer_map(args.layer_map)
    gds = db.Layout()
    gds.read(args.gds)
    top = gds.cell(args.macro)
    if top is None:
        fail(f"{args.gds} has no cell {args.macro}")
    scale = round(1 / gds.dbu)
    outline, lef_pins = lef_view(args.lef, args.macro, scale)

    def shapes(layer_datatype):
        index = gds.find_layer(*layer_datatype)
        return [] if index is None else list(top.shapes(index).each())

    faults = []
    boundaries = [shape.bbox() for shape in shapes(outline_layer) if not shape.is_text()]
    if len(boundaries) != 1:
        faults.append(f"the GDS has {len(boundaries)} die outlines")
    else:
        box = boundaries[0]
        gds_outline = (box.left, box.bottom, box.right, box.top)
        if gds_outline != outline:
            faults.append(f"outline: LEF {outline}, GDS {gds_outline}")

    gds_pins = collections.defaultdict(set)
    for layer, key in label_layers.items():
        boxes = [shape.bbox() for shape in shapes(pin_layers[layer]) if not shape.is_text()]
        for label in shapes(key):
            if not label.is_text():
                continue
            point = label.text.trans.disp
            inside = [box for box in boxes if box.contains(point)]
            if not inside:
                faults.append(f"label {label.text.string} on {layer} lies on no pin shape")
            for box in inside:
                gds_pins[label.text.string].add((layer, (box.left, box.bottom, box.right, box.top)))
    for name in sorted(set(lef_pins) | set(gds_pins)):
        if lef_pins.get(name, set()) != gds_pins.get(name, set()):
            lef_only = sorted(lef_pins.get(name, set()) - gds_pins.get(name, set()))
            gds_only = sorted(gds_pins.get(name, set()) - lef_pins.get(name, set()))
            faults.append(f"pin {name}: LEF alone {lef_only[:2]}, GDS alone {gds_only[:2]}")
    # The partitions, as placed in the netlist
    with open(args.netlist) as netlist:
        text = netlist.read()
    top_module = re.search(rf"^module\s+{re.escape(args.macro)}\b(.*?)^endmodule", text, re.M | re.S)
    placed = len(re.findall(rf"^\s*{re.escape(args.block)}\s+\S+\s*\(", top_module.group(1), re.M)) if top_module else 0
    streamed = sum(1 for instance in top.each_inst() if instance.cell.name == args.block)
    if not placed or streamed != placed:
        faults.append(f"{args.block}: {placed} instances in the netlist, {streamed} in the GDS")
    for fault in faults[:20]:
        print(f"readback: {fault}", file=sys.stderr)
    if faults:
        fail(f"{len(faults)} faults between {args.lef} and {args.gds}")
    shapes_count = sum(len(found) for found in lef_pins.values())
    print(f"readback: LEF and GDS agree on the outline {outline} and {len(lef_pins)} pins "
          f"({shapes_count} shapes); the GDS holds {streamed} instances of {args.block}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("wrapper")
    making.add_argument("--netlist", required=True)
    making.add_argument("--top", required=True)
    making.add_argument("--output", required=True)
    comparing = commands.add_parser("slacks")
    comparing.add_argument("--tolerance", type=float, required=True, help="ns")
    comparing.add_argument("--judged", nargs="+", required=True, help="corners held to the tolerance")
    comparing.add_argument("--unbudgeted", nargs="*", default=[], help="ports without a clocked budget")
    comparing.add_argument("--corner", nargs=4, action="append", required=True,
                           metavar=("CORNER", "MODEL_SLACKS", "FLAT_SLACKS", "SIGNOFF_TSV"))
    matching = commands.add_parser("layout")
    matching.add_argument("--lef", required=True)
    matching.add_argument("--gds", required=True)
    matching.add_argument("--macro", required=True)
    matching.add_argument("--layer-map", required=True)
    matching.add_argument("--netlist", required=True, help="the views' netlist, for the partitions it places")
    matching.add_argument("--block", required=True, help="the partition's cell")
    args = parser.parse_args()
    {"wrapper": wrapper, "slacks": slacks, "layout": layout}[args.command](args)


if __name__ == "__main__":
    main()
