#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from port_report import Fault, Netlist, antenna_total, cell_pins, lef_macros, liberty_cells, pin_capacitance, port_key, read_liberty

TOLERANCE_UM2 = 0.00005  # the LEF's figures carry four decimals


def routing_widths(path):
    with open(path) as lef:
        text = lef.read()
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
        if kind and kind.group(1) == "ROUTING" and width:
            widths[name] = float(width.group(1))
    if not widths:
        raise Fault(f"{path} gives no routing layer width")
    return widths


def shape_area(shapes):
    return sum((x2 - x1) * (y2 - y1) for _, (x1, y1, x2, y2) in shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's LEF view")
    parser.add_argument("--netlist", required=True, help="the block's netlist view")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEF of every cell the top places")
    parser.add_argument("--buffer", required=True, help="the port buffer of every signal pin")
    parser.add_argument("--clock-buffer", required=True, help="the clock tree's root buffer at a clock pin")
    parser.add_argument("--clocks", nargs="*", default=[])
    parser.add_argument("--stub-um", type=float, required=True, help="longest wire from a pin to its buffer")
    parser.add_argument("--liberty", required=True, help="the block's Liberty view at the corner of the bound")
    parser.add_argument("--input-cap-limit", type=float, required=True, help="pF, largest signal input capacitance")
    args = parser.parse_args()

    try:
        block = lef_macros(args.lef).get(args.top)
        if block is None:
            raise Fault(f"{args.lef} has no macro {args.top}")
        cells = {}
        for path in args.cell_lefs:
            cells.update(lef_macros(path))
        widths = routing_widths(args.tech_lef)
        netlist = Netlist(args.netlist, args.top)
        model = liberty_cells(read_liberty(args.liberty)).get(args.top)
        if model is None:
            raise Fault(f"{args.liberty} has no cell {args.top}")
        model_pins = cell_pins(model)
    except (Fault, OSError) as error:
        sys.exit(f"views_pins: FAIL: {error}")

    pins = {name: pin for name, pin in block.items() if pin["use"] not in ("POWER", "GROUND")}
    misses = collections.defaultdict(list)
    bounds = set()
    zero_metal = []
    checked = collections.Counter()
    largest_input = (0.0, "")

    for port in sorted(set(netlist.ports) - set(pins), key=port_key):
        misses["port of the netlist without a LEF pin"].append(port)

    for name in sorted(pins, key=port_key):
        pin = pins[name]
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
        if direction is None or pin["unread"]:
            misses["unparsed LEF pin"].append(f"{name}: direction {pin['direction']}, unread {pin['unread'][:2]}")
            continue
        if netlist.ports.get(name) != direction:
            misses["LEF pin not a port of that direction in the netlist"].append(f"{name}: {netlist.ports.get(name)}")
            continue
        expected = args.clock_buffer if name in args.clocks else args.buffer
        cell_pin_kind = "INPUT" if direction == "input" else "OUTPUT"
        area_key = "ANTENNAGATEAREA" if direction == "input" else "ANTENNADIFFAREA"
        checked[direction] += 1

        # INPUT CAPACITANCE
        if direction == "input" and name not in args.clocks:
            if name not in model_pins:
                misses["pin without a Liberty pin"].append(name)
                continue
            try:
                capacitance = pin_capacitance(model_pins[name])
            except Fault as error:
                misses["unparsed Liberty pin"].append(f"{name}: {error}")
                continue
            largest_input = max(largest_input, (capacitance, name))
            if capacitance > args.input_cap_limit:
                misses["input capacitance over the bound"].append(f"{name}: {capacitance * 1000:.2f} fF")

        # PIN, NET AND BUFFER
        connections, others = netlist.port_net(name)
        if others:
            misses["net shared with another port"].append(f"{name}: {' '.join(others)}")
        found = []
        for instance, cell, cell_pin in connections:
            view = cells.get(cell, {}).get(cell_pin)
            if view is None:
                misses["cell pin without a LEF view"].append(f"{name}: {instance} ({cell}) pin {cell_pin}")
                continue
            found.append((instance, cell, cell_pin, view))
        if len(connections) != 1 or len(found) != 1:
            listed = ", ".join(f"{instance} ({cell}) {cell_pin}" for instance, cell, cell_pin in connections[:4])
            misses["net not a single buffer pin"].append(f"{name}: {len(connections)} cell pins ({listed})")
            continue
        instance, cell, cell_pin, view = found[0]
        if view["direction"] != cell_pin_kind:
            misses["buffer pin of the wrong direction"].append(f"{name}: {instance} ({cell}) {cell_pin} is {view['direction']}")
            continue
        if cell != expected:
            misses[f"port cell not {expected}"].append(f"{name}: {instance} is {cell}")

        # GATE OR DIFFUSION AREA
        if not pin["antenna"].get(area_key):
            misses[f"unparsed LEF pin"].append(f"{name}: no {area_key}")
            continue
        cell_area = antenna_total(view, area_key)
        if not cell_area:
            misses["cell pin without an antenna area"].append(f"{name}: {cell} {cell_pin} has no {area_key}")
            continue
        pin_area = antenna_total(pin, area_key)
        if abs(pin_area - cell_area) > TOLERANCE_UM2:
            misses[f"{area_key} not the buffer's"].append(f"{name}: {pin_area:.4f} um2, {instance} ({cell}) "
                                                           f"{cell_pin} {cell_area:.4f} um2")

        # STUB
        # The abstract gives the pin's metal beyond its own shape, on the pin layer and
        # above, and leaves the figure out where the net leaves the shape through a via.
        layers = {layer for layer, _ in pin["shapes"]}
        if len(layers) != 1 or not layers <= set(widths):
            misses["unparsed LEF pin"].append(f"{name}: pin shapes on {sorted(layers)}")
            continue
        layer = layers.pop()
        bound = args.stub_um * widths[layer] + shape_area(pin["shapes"])
        bounds.add((layer, widths[layer], round(shape_area(pin["shapes"]), 4), round(bound, 4)))
        metal = antenna_total(pin, "ANTENNAPARTIALMETALAREA")
        if not pin["antenna"].get("ANTENNAPARTIALMETALAREA"):
            zero_metal.append(name)
        if metal > bound + TOLERANCE_UM2:
            by_layer = " ".join(f"{where} {value:.3f}" for where, value in pin["antenna"]["ANTENNAPARTIALMETALAREA"])
            misses["partial metal area over the stub bound"].append(f"{name}: {metal:.3f} um2 ({by_layer}), "
                                                                   f"bound {bound:.3f} um2")

    for layer, width, shape, bound in sorted(bounds):
        print(f"views_pins: stub bound on {layer}: {args.stub_um:g} um x {width:g} um + pin shape {shape:g} um2 "
              f"= {bound:g} um2")
    print(f"views_pins: {checked['input']} input and {checked['output']} output pins checked against "
          f"{args.netlist}; {len(zero_metal)} pins have no partial metal area (net leaves the pin shape by a via)")
    print(f"views_pins: largest signal input capacitance {largest_input[0] * 1000:.2f} fF ({largest_input[1]}) "
          f"in {args.liberty}, bound {args.input_cap_limit * 1000:g} fF")
    count = sum(len(entries) for entries in misses.values())
    for kind, entries in misses.items():
        print(f"views_pins: {len(entries)} x {kind}")
        if kind.startswith("port cell not"):
            found = collections.Counter(entry.split(" is ")[-1] for entry in entries)
            print("views_pins:     found " + ", ".join(f"{cell} {number}" for cell, number in found.most_common()))
        for entry in entries[:8]:
            print(f"views_pins:     {entry}")
        if len(entries) > 8:
            print(f"views_pins:     and {len(entries) - 8} more")
    if count or not (checked["input"] and checked["output"]):
        sys.exit(f"views_pins: FAIL: {count} misses on {len(pins)} signal pins")
    print(f"readback: every signal pin of the LEF sits on a {args.buffer} ({args.clock_buffer} at "
          f"{' '.join(args.clocks)}) with its antenna area and a stub within {args.stub_um:g} um, and every "
          f"signal input within {args.input_cap_limit * 1000:g} fF")


if __name__ == "__main__":
    main()
