# SOURCE AND ROOM
source($input)
layout = source.layout
top_cell = source.cell_obj
own = source.select("-#{$partition}")

boundary = layout.find_layer(189, 4)
raise "no prBoundary (189/4) in #{top_cell.name}" unless boundary && !top_cell.shapes(boundary).is_empty
die = top_cell.shapes(boundary).each.map { |shape| shape.dbbox }.max_by { |box| box.area }
partitions = top_cell.each_inst.select { |instance| instance.cell.name == $partition }.map { |instance| instance.dbbox }
raise "no instance of #{$partition} in #{top_cell.name}" if partitions.empty?

# The partitions come filled, so their outlines are kept out. The halos keep top fill
# clear of partition fill, wells and wires at the partition edge, by the widest Activ
# fill spacing (AFil.i) and by the metal fill spacing with some margin.
room = polygon_layer
room.insert(die)
activ_blocked = polygon_layer
metal_blocked = polygon_layer
partitions.each do |box|
  activ_blocked.insert(box.enlarged(1.5, 1.5))
  metal_blocked.insert(box.enlarged(0.5, 0.5))
end

# Booleans run in tiles, the fill itself flat, so that every fill grid starts at the
# die origin and the squares of neighbouring tiles never clash.
tiles(200.um)
tile_borders(10.um)
threads($threads.to_i)

# ACTIV KEEP-OUT
# Cell outlines are a keep-out of their own. They are taken from the instances, since
# the top's own prBoundary covers the whole die.
outlines = polygon_layer
top_cell.each_inst do |instance|
  cell = instance.cell
  next if cell.name == $partition || cell.shapes(boundary).is_empty
  outlines.insert(instance.dbbox)
end
trans = own.input(26, 0)
nwell = own.input(31, 0)
pwell_block = own.input(46, 21)
activ_keep = own.input(1, 0).sized(0.42) |                           # AFil.c1
  (own.input(5, 0) | own.input(6, 0)).sized(1.1) |                   # AFil.c
  nwell.sized(1.0) | own.input(32, 0).sized(1.0) |                   # AFil.d
  trans.sized(1.0) |                                                 # AFil.e
  pwell_block.sized(1.5) |                                           # AFil.i
  outlines.sized(1.0) | own.input(1, 23) | activ_blocked
activ_room = room - activ_keep

# METAL KEEP-OUT
# TopMetal1 and TopMetal2 get no fill, because the power grid alone meets TM1.c and TM2.c.
no_metal_fill = own.input(160, 0)
metals = { 1 => 8, 2 => 10, 3 => 30, 4 => 50, 5 => 67 }
metal_room = {}
metals.each do |number, layer|
  keep = (own.input(layer, 0) | own.input(layer, 2)).sized(0.42) |   # MFil.c
    own.input(layer, 22).sized(0.42) |                               # MFil.b
    trans.sized(1.0) | trans |                                       # MFil.d
    own.input(layer, 23) | own.input(layer, 24) | no_metal_fill | metal_blocked
  metal_room[number] = room - keep
end

# FILL
# Activ takes 4 um squares at 0.6 um spacing, denser than the kit's pattern, because
# only the channel and the east margin have no rows.
flat
activ_pattern = fill_pattern("nazca_ppc_Act_FILL").shape(1, 22, box(0.0, 0.0, 4.0, 4.0))
activ_room.merged.fill(activ_pattern, hstep(4.6), vstep(4.6))

# Every metal shape is a block of cells of one 1.42 um grid, 1 um squares with the
# 0.42 um between them filled in. Shapes that share no cell are then 0.42 um apart
# without a halo. After the kit's 2.42 um squares come bars of three and two cells
# along the routing direction, which fit the slots between wires, then single cells.
def fill_shape(name, layer, cells_x, cells_y)
  pattern = fill_pattern(name).shape(layer, 22, box(0.0, 0.0, 1.42 * cells_x - 0.42, 1.42 * cells_y - 0.42))
  [pattern, hstep(1.42 * cells_x), vstep(1.42 * cells_y)]
end

# Metal2 is the layer furthest below its density, so it first takes 4.58 um squares
# where the spine, channels and margins are open.
metals.each do |number, layer|
  left = metal_room[number].merged
  if number == 2
    large = fill_pattern("nazca_ppc_Met2_XL_FILL").shape(layer, 22, box(0.0, 0.0, 4.58, 4.58))
    left.fill(large, hstep(5.0), vstep(5.0))
    left = (metal_room[number] - own.input(layer, 22).sized(0.42)).merged
  end
  bars = number.odd? ? [[3, 1], [2, 1]] : [[1, 3], [1, 2]]
  ([[2, 2]] + bars + [[1, 1]]).each do |cells_x, cells_y|
    left = left.fill_with_left(*fill_shape("nazca_ppc_Met#{number}_#{cells_x}x#{cells_y}_FILL", layer, cells_x, cells_y))
  end
end

# METAL GAPS
# The spine's wires and via pads leave gaps that no grid reaches. These gaps are filled
# as drawn: opened by half the least fill width and cut by 0.42 um lines on a 4.9 um
# grid into shapes under the 5 um limit (MFil.a2). The opening can leave two shapes
# closer than 0.42 um where it cut a neck, and such shapes are dropped. Metal2 took this
# pass first; Metal3 to Metal5 take it too since the spine's Metal3 under the north
# partitions stood at 24.2% of an 800 um window against the 25% of rule M3Fil.h.
flat
cuts = polygon_layer
(die.left..die.right).step(4.9) { |x| cuts.insert(RBA::DBox.new(x, die.bottom, x + 0.42, die.top)) }
(die.bottom..die.top).step(4.9) { |y| cuts.insert(RBA::DBox.new(die.left, y, die.right, y + 0.42)) }
[2, 3, 4, 5].each do |number|
  layer = metals[number]
  tiles(200.um)
  tile_borders(10.um)
  gaps = (metal_room[number] - own.input(layer, 22).sized(0.42)).sized(-0.5).sized(0.5)
  flat
  pieces = (gaps.merged - cuts).sized(-0.5).sized(0.5)
  faults = pieces.space(0.42, euclidian).polygons(0.001) | pieces.width(1.0, euclidian).polygons(0.001)
  pieces.not_interacting(faults).output(layer, 22)
end

# DENSITY OF THE OWN AREA
partition_area = polygon_layer
partitions.each { |box| partition_area.insert(box) }
own_room = room - partition_area
own_area = own_room.area
[["Activ", 1], ["Metal1", 8], ["Metal2", 10], ["Metal3", 30], ["Metal4", 50], ["Metal5", 67]].each do |name, layer|
  drawn = (own.input(layer, 0) & own_room).area
  filled = (own.input(layer, 22) & own_room).area
  puts format("fill: %-7s drawn %6.2f%%  fill %6.2f%%  of %.0f um2 outside the partitions",
              name, 100.0 * drawn / own_area, 100.0 * filled / own_area, own_area)
end

fill_cells = top_cell.each_inst.select { |instance| instance.cell.name.start_with?("nazca_ppc_") }
raise "the fill added no shapes" if fill_cells.empty?

# Without time stamps, the same layout gives the same file.
options = RBA::SaveLayoutOptions.new
options.gds2_write_timestamps = false
layout.write($output, options)
