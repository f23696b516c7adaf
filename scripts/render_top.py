# Small picture of the routed, filled top from its GDS: the four partitions with their
# SRAMs, the spine's cells and the top's own wiring, without fill.
#   klayout -zz -r render_top.py -rd gds=TOP.gds -rd image=OUT.png -rd width=PIXELS
import pya

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PARTITION = "ppc_partition"
width = int(width)  # noqa: F821, set by -rd

layout = pya.Layout()
layout.read(gds)  # noqa: F821, set by -rd
top = layout.top_cell()
die = top.dbbox()

# A flat layout of outlines: partitions, SRAMs inside them, the top's cells, and the
# top's Metal3 wires, which carry most of the spine's buses.
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index, 0) for index, name in enumerate(["partition", "sram", "cells", "metal3"], 1)}
sram_cell = layout.cell(SRAM)
partition_cell = layout.cell(PARTITION)
if sram_cell is None or partition_cell is None:
    raise RuntimeError("render: the GDS holds no partition or no SRAM cell")
srams = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name == PARTITION:
        canvas.shapes(layers["partition"]).insert(instance.dbbox())
        for inner in partition_cell.each_inst():
            if inner.cell.name == SRAM:
                canvas.shapes(layers["sram"]).insert(inner.dbbox().transformed(instance.dcplx_trans))
                srams += 1
    elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
        canvas.shapes(layers["cells"]).insert(instance.dbbox())
for number, key in [(30, "metal3")]:
    index = layout.find_layer(number, 0)
    if index is not None:
        canvas.shapes(layers[key]).insert(top.shapes(index))
if srams != 16:
    raise RuntimeError(f"render: {srams} SRAMs found, 16 expected")

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = {"partition": (0xdde6f0, 0), "metal3": (0xc07090, 5), "cells": (0x3c8c3c, 0), "sram": (0xd08020, 0)}
for key, (color, dither) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(layers).index(key) + 1}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(die.enlarged(20, 20))
height = int(width * (die.height() + 40) / (die.width() + 40))
view.save_image(image, width, height)  # noqa: F821, set by -rd
print(f"render: {srams} SRAMs, {width} x {height} pixels")
