# Runs the kit's density fill on a partition's GDS. The kit fills only inside the seal
# ring (layer 39/0), which a partition does not have, so a ring around the die is drawn
# for the fill and taken out again before the GDS is written.
#   klayout -n sg13g2 -zz -r fill_gds.py -rd output_file=OUT.gds -rd metal_distance=UM \
#     -rd gap_fill=fill_gaps.drc -rd fill_plan=fill_plan.tcl IN.gds
import math
import os
import pathlib
import re
import pya

SEAL_RING = pya.LayerInfo(39, 0)
RING_WIDTH = 1.0
MACROS = ["ActGatP", "Metal", "TopMetal"]
METAL_NOFILL = [8, 10, 30, 50, 67]
TOPMETAL1_NOFILL = 126
TOPMETAL2 = 134
NOFILL = 23
FILL = 22

# TopMetal2 fill: the largest square side of rule TM2Fil.a1, the least side of TM2Fil.a,
# and the kit's fill spacing of 3.05 um for the 3 um of rule TM2Fil.b.
TM2_SIDE = 10.0
TM2_LEAST = 5.0
TM2_SPACE = 3.05

plan = {}
for line in pathlib.Path(fill_plan).read_text().splitlines():  # noqa: F821, set by -rd
    match = re.match(r"set ::(\w+) ([0-9.]+)", line)
    if match:
        plan[match.group(1)] = float(match.group(2))
for key in ["tm2_pair_offset", "tm2_pair_height", "tm2_pair_pitch", "fill_band_metal",
            "fill_band_topmetal1", "fill_corridor_margin"]:
    if key not in plan:
        raise RuntimeError(f"fill plan: no {key}")

layout = pya.CellView.active().layout()
top = layout.top_cell()
die = top.dbbox()
ring_layer = layout.layer(SEAL_RING)
if not top.shapes(ring_layer).is_empty():
    raise RuntimeError("the GDS already has shapes on the seal ring layer")

outer = pya.DBox(die.left - RING_WIDTH, die.bottom - RING_WIDTH, die.right + RING_WIDTH, die.top + RING_WIDTH)
ring = pya.DPolygon(outer)
ring.insert_hole([die.p1, pya.DPoint(die.right, die.bottom), die.p2, pya.DPoint(die.left, die.top)])
top.shapes(ring_layer).insert(ring)


def outline_band(width):
    band = pya.DPolygon(die)
    band.insert_hole([pya.DPoint(die.left + width, die.bottom + width), pya.DPoint(die.right - width, die.bottom + width),
                      pya.DPoint(die.right - width, die.top - width), pya.DPoint(die.left + width, die.top - width)])
    return band


# KEEP-OUTS
# The top's wires end at the pins on the outline and may run beside it, so no fill lies
# in a band along the outline on Metal1 to Metal5 and TopMetal1. TopMetal2 is kept from
# the kit's fill altogether, and takes its own below.
for layer in METAL_NOFILL:
    top.shapes(layout.layer(layer, NOFILL)).insert(outline_band(plan["fill_band_metal"]))
top.shapes(layout.layer(TOPMETAL1_NOFILL, NOFILL)).insert(outline_band(plan["fill_band_topmetal1"]))
tm2_nofill = layout.layer(TOPMETAL2, NOFILL)
top.shapes(tm2_nofill).insert(die)

# The metal fill spacing is the distance that the kit's fill dialog asks for. Its batch
# default of 1.5 to 2 um leaves Metal1 to Metal5 under the 35% global density of rule
# Mn.j in a partition, so a run-time copy of the macro takes the spacing given here.
macros = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/macros"
work = pathlib.Path(output_file).parent  # noqa: F821, set by -rd
for name in MACROS:
    print(f"fill: {name}")
    path = macros / f"sg13g2_filler_{name}.lym"
    if name == "Metal":
        text, count = re.subn(r"('distance_m[1-5]' => )[0-9.]+", rf"\g<1>{float(metal_distance)}",  # noqa: F821
                              path.read_text())
        if count != 5:
            raise RuntimeError(f"{path.name}: {count} of 5 metal distances found")
        path = work / path.name
        path.write_text(text)
    pya.Macro(str(path)).run()
print("fill: gaps in Metal1 and Metal2")
pya.Macro(gap_fill).run()  # noqa: F821, set by -rd

top.shapes(ring_layer).clear()

# TOPMETAL2 CORRIDORS AND FILL
# A corridor over each row of the top's straps, widened by the fill spacing, and between
# the corridors rows of squares, as many as the band takes.
top.shapes(tm2_nofill).clear()
pitch = plan["tm2_pair_pitch"]
margin = plan["fill_corridor_margin"]
corridors = []
row = math.floor((die.bottom - plan["tm2_pair_offset"] - plan["tm2_pair_height"] - margin) / pitch)
while plan["tm2_pair_offset"] + row * pitch - margin < die.top:
    low = max(die.bottom, plan["tm2_pair_offset"] + row * pitch - margin)
    high = min(die.top, plan["tm2_pair_offset"] + row * pitch + plan["tm2_pair_height"] + margin)
    if high > low:
        corridors.append((low, high))
        top.shapes(tm2_nofill).insert(pya.DBox(die.left, low, die.right, high))
    row += 1
bands = []
edge = die.bottom
for low, high in corridors + [(die.top, die.top)]:
    if low > edge:
        bands.append((edge, low))
    edge = max(edge, high)


def grid_down(value):
    return math.floor(value / 0.005 + 1e-6) * 0.005


columns = int((die.width() + TM2_SPACE) // (TM2_SIDE + TM2_SPACE))
x_start = die.left + (die.width() - columns * (TM2_SIDE + TM2_SPACE) + TM2_SPACE) / 2
tm2_cells = {}
tm2_squares = 0
for low, high in bands:
    height = high - low
    rows, side = max(((count, min(TM2_SIDE, grid_down((height - (count - 1) * TM2_SPACE) / count)))
                      for count in range(1, 4)), key=lambda entry: entry[0] * entry[1] if entry[1] >= TM2_LEAST else 0)
    if side < TM2_LEAST:
        continue
    name = f"TM2_B{int(round(side * 1000))}_FILL_CELL"
    if name not in tm2_cells:
        cell = layout.create_cell(name)
        cell.shapes(layout.layer(TOPMETAL2, FILL)).insert(pya.DBox(0, 0, TM2_SIDE, side))
        tm2_cells[name] = cell
    y = low + (height - rows * side - (rows - 1) * TM2_SPACE) / 2
    for _ in range(rows):
        origin = pya.DVector(grid_down(x_start), grid_down(y))
        array = pya.DCellInstArray(tm2_cells[name].cell_index(), pya.DTrans(origin),
                                   pya.DVector(TM2_SIDE + TM2_SPACE, 0), pya.DVector(0, 0), columns, 1)
        top.insert(array)
        tm2_squares += columns
        y += side + TM2_SPACE
print(f"fill: TopMetal2 {len(corridors)} corridors, {len(bands)} bands, {tm2_squares} squares")
fill_cells = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.endswith("_FILL_CELL"):
        fill_cells[name] = fill_cells.get(name, 0) + instance.size()
print("fill: instances by cell", fill_cells)
if not fill_cells:
    raise RuntimeError("the fill added no shapes")
# Without the time stamps, the same layout gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output_file, options)  # noqa: F821, set by -rd
