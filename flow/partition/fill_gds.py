# Runs the kit's density fill on a partition's GDS. The kit fills only inside the seal
# ring (layer 39/0), which a partition does not have, so a ring around the die is drawn
# for the fill and taken out again before the GDS is written.
#   klayout -n sg13g2 -zz -r fill_gds.py -rd output_file=OUT.gds -rd metal_distance=UM \
#     -rd gap_fill=fill_gaps.drc IN.gds
import os
import pathlib
import re
import pya

SEAL_RING = pya.LayerInfo(39, 0)
RING_WIDTH = 1.0
MACROS = ["ActGatP", "Metal", "TopMetal"]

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
