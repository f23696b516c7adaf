#!/usr/bin/env python3
"""Writes a small layout that the strict antenna deck must fail and the kit's deck pass.

An inverter's input carries a 2,000 um2 Metal2 plate. A diode cell joins that net only
through a Metal3 bridge, so the plate is etched while the gate has no diode. The kit's deck
counts the diode for the whole net and judges the ratio against the limit with diode; the
strict deck must mark the gate from Metal2 up. The cells are instances of the kit's own
layouts, read from its library at run time.
"""

import argparse
import sys

import klayout.db as db

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
TEXT1 = (8, 25)
INVERTER, DIODE = "sg13g2_inv_1", "sg13g2_antennanp"
DIODE_X = 40.0
VIA = 0.19


def pin_point(layout, cell, pin):
    text_layer = layout.find_layer(*TEXT1)
    for shape in cell.shapes(text_layer).each():
        if shape.is_text() and shape.text.string == pin:
            return shape.dtext.x, shape.dtext.y
    raise SystemExit(f"strict antenna fault: no text {pin} in {cell.name}")


def via(x, y):
    return db.DBox(x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="the kit's standard cell GDS")
    parser.add_argument("--output", required=True)
    parser.add_argument("--topcell", default="antenna_fault")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.cells)
    keep = set()
    for name in (INVERTER, DIODE):
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"strict antenna fault: no cell {name} in {args.cells}")
        keep.add(cell.cell_index())
        keep.update(cell.called_cells())
    for index in [c.cell_index() for c in layout.each_cell() if c.cell_index() not in keep]:
        layout.delete_cell(index)

    top = layout.create_cell(args.topcell)
    inverter, diode = layout.cell(INVERTER), layout.cell(DIODE)
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
    top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(DIODE_X, 0)))
    layer = {spec: layout.layer(*spec) for spec in (VIA1, METAL2, VIA2, METAL3)}

    ax, ay = pin_point(layout, inverter, "A")
    dx, dy = pin_point(layout, diode, "A")
    dx += DIODE_X
    shapes = lambda spec: top.shapes(layer[spec])
    # The plate on the inverter's input: Via1 on the pin, 20 x 100 um of Metal2.
    shapes(VIA1).insert(via(ax, ay))
    shapes(METAL2).insert(db.DBox(ax - 0.3, ay - 0.3, ax + 19.7, ay + 99.7))
    # The diode: Via1 to its own short Metal2, then Via2 and Metal3 over to the plate.
    shapes(VIA1).insert(via(dx, dy))
    shapes(METAL2).insert(db.DBox(dx - 0.3, dy - 0.3, dx + 0.3, dy + 0.3))
    shapes(VIA2).insert(via(dx, dy))
    bridge_x = ax + 19.0
    shapes(VIA2).insert(via(bridge_x, ay))
    shapes(METAL3).insert(db.DBox(bridge_x - 0.3, min(ay, dy) - 0.3, dx + 0.3, max(ay, dy) + 0.3))
    layout.write(args.output)
    print(f"strict antenna fault: {args.topcell} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
