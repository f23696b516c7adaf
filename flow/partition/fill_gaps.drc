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

# ACTIV GAP FILL
# Rows cover the core, and the kit's 3.4 um squares at a 5 um pitch fit only part of the
# margin and the halos, which left the Activ density under the 35% of rule AFil.g. Squares
# of 2 um, then of 1 um (AFil.a1), each grid fitted to its gap, fill the rest at the
# filler spacing (AFil.b) and the keep-outs of rules AFil.c to AFil.i.
activ_keep = (input(1, 0) | input(1, 22)).sized(0.42) |               # AFil.c1, AFil.b
  (input(5, 0) | input(5, 22) | input(6, 0)).sized(1.1) |            # AFil.c
  input(31, 0).sized(1.0) | input(32, 0).sized(1.0) |                 # AFil.d
  trans.sized(1.0) |                                                  # AFil.e
  input(46, 21).sized(1.5) |                                          # AFil.i
  input(1, 23)
activ_room = seal.holes - activ_keep
[[2.0, "Act_G2"], [1.0, "Act_G1"]].each do |size, name|
  pattern = fill_pattern("#{name}_FILL_CELL").shape(1, 22, box(0.0, 0.0, size, size))
  activ_room.fill(pattern, hstep(size + 0.42), vstep(size + 0.42), auto_origin)
  activ_room = activ_room - input(1, 22).sized(0.42)
end
