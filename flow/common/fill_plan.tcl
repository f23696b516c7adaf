# TOP STRAPS OVER A PARTITION
# The top's TopMetal2 pairs in partition coordinates. The pair grid is symmetric about
# the die's centre line, so the same rows hold for the R0 and the MX placements.
set ::tm2_pair_offset 2.15          ;# um, lower edge of the first pair
set ::tm2_pair_height 23.0          ;# um, two 9 um straps 5 um apart
set ::tm2_pair_pitch 51.06

# PARTITION FILL KEEP-OUTS
# A band along the outline on each layer that the top's wires reach at the pins, and a
# corridor over each top pair. Widths are derived in the specification.
set ::fill_band_metal 1.5           ;# um, Metal1 to Metal5
set ::fill_band_topmetal1 3.5       ;# um
set ::fill_corridor_margin 3.05     ;# um, above and below each pair
