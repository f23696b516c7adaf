#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db

# GDS layer of each routing layer: shapes on datatype 0, labels on 25
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
LABEL = 25
FILL = 22


def fail(message):
    sys.exit(f"merged_lvs_layout: {message}")


# {pin: [(layer, (x1, y1, x2, y2))]} from the PORT rectangles of one LEF macro
def lef_pins(path, macro):
    with open(path) as lef:
        text = lef.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.M | re.S)
    if not body:
        fail(f"{path} has no macro {macro}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body.group(1), re.M | re.S):
        layer = None
        for port in re.findall(r"PORT\n(.*?)END", pin, re.S):
            for kind, value in re.findall(r"(LAYER|RECT)\s+([^;]*);", port):
                if kind == "LAYER":
                    layer = value.strip()
                else:
                    if layer not in METALS:
                        fail(f"{macro}/{name}: pin on {layer}, which has no GDS layer here")
                    box = tuple(float(number) for number in value.split()[-4:])
                    pins.setdefault(name, []).append((layer, box))
    if not pins:
        fail(f"{macro} has no pins in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--box", nargs=2, action="append", metavar=("CELL", "LEF"), required=True)
    parser.add_argument("--netlist", required=True, help="the CDL netlist; cells that it does not define are flattened")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.topcell)
    if top is None:
        fail(f"{args.input} has no cell {args.topcell}")

    for cell_name, lef in args.box:
        cell = layout.cell(cell_name)
        if cell is None:
            fail(f"{args.input} has no cell {cell_name}")
        placed = sum(1 for _ in top.begin_instances_rec_touching(top.bbox()) if _.inst_cell().name == cell_name)
        cell.prune_subcells()
        cell.clear_shapes()
        shapes = 0
        # Bus bits are named as in the kit's CDL, A_DIN<7> for A_DIN[7]
        for pin, ports in lef_pins(lef, cell_name).items():
            label = re.sub(r"\[(\d+)\]$", r"<\1>", pin)
            for layer, (x1, y1, x2, y2) in ports:
                box = db.DBox(x1, y1, x2, y2)
                cell.shapes(layout.layer(METALS[layer], 0)).insert(box)
                cell.shapes(layout.layer(METALS[layer], LABEL)).insert(db.DText(label, db.DTrans(box.center())))
                shapes += 1
        print(f"merged_lvs_layout: {cell_name} placed {placed} times, reduced to {shapes} pin shapes")

    # FILL
    # The deck joins fill with drawn metal, and each fill element is a floating net that its
    # purge removes one by one, which took over 50 minutes for one partition. Fill can only
    # change the netlist where it touches a drawn shape, so that is checked here and the fill
    # is then taken out.
    store = db.DeepShapeStore()
    touching = 0
    for index in [index for index in layout.layer_indexes() if layout.get_info(index).datatype == FILL]:
        info = layout.get_info(index)
        fill = db.Region(top.begin_shapes_rec(index), store)
        drawn_index = layout.find_layer(info.layer, 0)
        found = 0
        if drawn_index is not None:
            found = fill.interacting(db.Region(top.begin_shapes_rec(drawn_index), store)).count()
        touching += found
        print(f"merged_lvs_layout: fill {info.layer}/{FILL}: {fill.count()} shapes, {found} touching drawn shapes")
        layout.clear_layer(index)
    emptied = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
    while emptied:
        layout.delete_cells(emptied)
        emptied = [cell.cell_index() for cell in layout.each_cell()
                   if cell.is_empty() and cell.cell_index() != top.cell_index()]
    if touching:
        print(f"merged_lvs_layout: {touching} fill shapes touch drawn shapes")

    # LAYOUT-ONLY CELLS
    # Vias and fill cells become subcircuits without devices, which the deck's purge removes
    # one instance at a time: 54,000 instances of one via cell took over five minutes. They
    # are flattened into their parents here, as the deck's alignment would do later.
    with open(args.netlist) as netlist:
        defined = set(re.findall(r"^\.SUBCKT\s+(\S+)", netlist.read(), re.M | re.I))
    if args.topcell not in defined:
        fail(f"{args.netlist} does not define {args.topcell}")
    flattened = {}
    for index in list(layout.each_cell_bottom_up()):
        cell = layout.cell(index)
        if cell.name in defined or cell.is_top():
            continue
        flattened[cell.name] = index
    placed = 0
    layers = list(layout.layer_indexes())
    for index in list(layout.each_cell_bottom_up()):
        parent = layout.cell(index)
        for instance in parent.each_inst():
            child = layout.cell(instance.cell_index)
            if child.name not in flattened:
                continue
            for transformation in instance.cell_inst.each_cplx_trans():
                for layer in layers:
                    if not child.shapes(layer).is_empty():
                        parent.shapes(layer).insert(child.shapes(layer), transformation)
                placed += 1
    layout.delete_cells(list(flattened.values()))
    print(f"merged_lvs_layout: {len(flattened)} cells flattened, {placed} instances")

    layout.write(args.output)
    if touching:
        sys.exit(2)


if __name__ == "__main__":
    main()
