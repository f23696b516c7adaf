# Puts the layout of one cell, taken from another GDS, in place of that cell in a GDS.
#   klayout -b -r replace_cell.py -rd input=IN.gds -rd cell_gds=CELL.gds -rd cell=NAME -rd output=OUT.gds
# Cells that both files hold under one name, such as the kit's cells, are kept as the
# input has them, so that instances outside the replaced cell stay as they were.
import pya

layout = pya.Layout()
layout.read(input)  # noqa: F821, set by -rd
old = layout.cell(cell)  # noqa: F821
if old is None:
    raise RuntimeError(f"replace: {input} has no cell {cell}")  # noqa: F821

placements = []
for parent in layout.each_cell():
    for instance in parent.each_inst():
        if instance.cell_index == old.cell_index():
            placements.append((parent.cell_index(), instance.cell_inst))
if not placements:
    raise RuntimeError(f"replace: no instance of {cell}")  # noqa: F821
layout.prune_cell(old.cell_index(), -1)

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(cell_gds, options)  # noqa: F821
new = layout.cell(cell)  # noqa: F821
if new is None:
    raise RuntimeError(f"replace: {cell_gds} has no cell {cell}")  # noqa: F821

for parent_index, array in placements:
    array.cell_index = new.cell_index()
    layout.cell(parent_index).insert(array)

tops = [top.name for top in layout.top_cells()]
if len(tops) != 1:
    raise RuntimeError(f"replace: {len(tops)} top cells after the replacement: {tops}")
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)  # noqa: F821
print(f"replace: {len(placements)} instances of {cell} now take {cell_gds}, top cell {tops[0]}")  # noqa: F821
