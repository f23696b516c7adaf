# GAP FILL
# The kit's fill lays its squares on one grid, which leaves gaps between routed wires.
# A second pass puts 1 um squares, each grid fitted to its gap, into Metal1 and Metal2,
# at the fill rules' least width (MnFil.a1) and spacings (MnFil.b, .c, .d).
seal = input(39, 0)
trans = input(26, 0)
no_filler = input(160, 0)
[[8, "Met1"], [10, "Met2"]].each do |layer, name|
  metal = input(layer, 0)
  filler = input(layer, 22)
  keep_out = metal.sized(0.42) | filler.sized(0.42) | trans.sized(1.0) | trans |
    input(layer, 23) | input(layer, 24) | no_filler
  pattern = fill_pattern("#{name}_G_FILL_CELL").shape(layer, 22, box(0.0, 0.0, 1.0, 1.0))
  (seal.holes - keep_out).fill(pattern, hstep(1.42), vstep(1.42), auto_origin)
end
