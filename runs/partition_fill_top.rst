Partition fill kept clear of the top
====================================

The partition's fill was computed on the partition alone, and met the top's wires where
they enter a partition and the top's TopMetal2 straps where they cross one. The kit's
full deck on the unfilled merged top of ``dd07dd9`` (record "Top density fill") found::

    TM2Fil.c 14952   TM1Fil.c 219   M1Fil.c 362   M2Fil.c 304
    M3Fil.c 1215     M4Fil.c 1461   M5Fil.c 524

The top's fill step then dropped each partition fill element that came too near a top
shape, inside the top's GDS, so the partition cell there was no longer the partition GDS
that had passed sign-off (11,025 of 13,230 TopMetal2 elements per instance, and 1 to
1,169 on each of Metal1 to Metal5). A parent that edits a hardened child is not what a
chip team can accept, and the top's sign-off, which reads the partitions as black boxes,
cannot see it.

Causes
------

- The partition's abstract obstructed only the shapes of each layer, bloated a little,
  so the top's router used the partition's margins: on the top of ``6b9fb92`` signal
  wires lay up to 17 um inside a partition on TopMetal1 and Metal5 and 10.6 um on
  Metal3 and Metal4, and one TopMetal1 wire ran 660 um north-south over ``u_part0``.
- Nothing kept the partition's fill out of where the top's shapes would lie: the pins'
  ends, the outline, and the rows of the top's TopMetal2 pairs.

Fixes
-----

- The abstract covers each layer that the partition uses over its whole outline
  (Metal1 to Metal5), and TopMetal1 up to 3.5 um from the outline, which leaves room for
  the top's supply trunks beside the partitions. The top's wires now touch a partition
  only at its pins.
- The partition's fill keeps a band of 1.5 um along its outline free on Metal1 to
  Metal5 and of 3.5 um on TopMetal1, by the kit's no-fill layers (n/23), which its own
  fill and the kit's both obey.
- The top's TopMetal2 pairs were made symmetric about the die's centre line (2.15 um
  from the south and the north edge, pitch 51.06 um) so that they cross the R0 and the
  MX partitions at the same rows of their own coordinates, and their gap was narrowed
  from 5 to 3 um. The partition keeps a corridor over each row (the 23 um pair and
  3.05 um each side) and fills the bands between with two rows of 10 x 9.455 um
  TopMetal2 squares. The grid stage of the top stops if a strap leaves the rows.
- The top's fill step no longer touches the partitions; it fills its own area only.

The widths are derived in the specification (Fill). The spine's rows now also stop at
the centre channel (record "Top spares by Manhattan reach and balanced top chains").

Partition densities
-------------------

The kit's density deck (``run_drc.py --density_only``) on the partition GDS of the build
of ``6436858``, 1 min 47 s:

==========  =======  ==========  =======
layer       density  limit       margin
==========  =======  ==========  =======
Activ       35.23%   35 to 55%   +0.23
GatPoly     24.31%   15% least   +9.31
Metal1      35.91%   35 to 60%   +0.91
Metal2      35.54%   35 to 60%   +0.54
Metal3      37.88%   35 to 60%   +2.88
Metal4      43.76%   35 to 60%   +8.76
Metal5      46.75%   35 to 60%   +11.75
TopMetal1   37.95%   25 to 70%   +12.95
TopMetal2   27.82%   25 to 70%   +2.82
==========  =======  ==========  =======

With 5 um between the straps the bands between corridors would have been 19.96 um, and
the same squares would have reached about 25.3% of TopMetal2, too near the limit. The
partition's whole sign-off run on this build passed (runs/signoff_ppc_partition.txt),
its DRC with the density rules included.

The partition in the top
------------------------

``make partition-xor`` (``scripts/partition_xor.drc``) compares the partition cell in the
top's filled GDS with the partition's own GDS, layer by layer, in KLayout's deep mode::

    PARTITION XOR PASS: 0 of 56 layers differ

It took 1 min 12 s. On a copy of the partition GDS with one row of TopMetal2 squares
taken out it failed as it should::

    partition xor: 134/22 151 shapes, 14277.050000 um2
    PARTITION XOR FAIL: 1 of 56 layers differ

The kit's full deck on the merged, filled top
---------------------------------------------

``run_drc.py --mp=4 --disable_extra_rules`` on the filled top GDS of the build of
``6436858`` (40 min 21 s, 6.7 GB)::

    Violated rules are : {'metal1_pin_Offgrid'}

===============================  ========================  ====================
rule                             unfilled merge, dd07dd9   filled, 6436858
===============================  ========================  ====================
TM2Fil.c                         14,952                    0
TM1Fil.c                         219                       0
M1Fil.c                          362                       0
M2Fil.c                          304                       0
M3Fil.c                          1,215                     0
M4Fil.c                          1,461                     0
M5Fil.c                          524                       0
density rules                    8 failed (a)              0
metal1_pin_Offgrid               16,384                    16,384
===============================  ========================  ====================

(a) on the unfilled merge, before the top had a fill step of its own.

Global densities of the filled top from the same run: Activ 36.00%, GatPoly 23.82%,
Metal1 36.14%, Metal2 36.65%, Metal3 37.51%, Metal4 44.72%, Metal5 45.04%, TopMetal1
34.68%, TopMetal2 60.37%. The offgrid markers are the kit SRAM's Metal1 pin at
x = 0.001 um (record "Top density fill"); the section Offgrid markers counted below
shows that the 16,384 are all of them.

Not checked
-----------

- The deck's extra rules, on the merged top; the sign-off's own DRC runs the main and
  extra rules on each level as it reads it (the top with the partitions as black boxes).
- LVS of the merged GDS with the partitions' contents; the sign-off's LVS of the top
  reads the partitions as black boxes.

After the review fixes
----------------------

The same deck on the merged, filled top of the build of ``28d9e2d`` (9 um straps 5 um
apart, taps with fingers to the edge, record "Fixes from the review of the closure
changes"), 37 min 27 s, again reported only ``metal1_pin_Offgrid`` (16,384). Densities:
Activ 35.99%, GatPoly 23.82%, Metal1 36.12%, Metal2 36.73%, Metal3 37.60%, Metal4 44.70%,
Metal5 44.83%, TopMetal1 34.64%, TopMetal2 56.41%. ``make partition-xor`` on that build:
0 of 56 layers differ.

Offgrid markers counted
-----------------------

The kit's deck, with its offgrid table alone (``--no_feol --no_beol --no_density
--disable_extra_rules``), gave 1,024 ``metal1_pin_Offgrid`` markers on the kit's SRAM GDS
alone (20 s), so the 16 SRAMs of the top account for 16 x 1,024 = 16,384. The same deck
then ran on a copy of the filled top GDS of ``0121975`` in which a KLayout script had
cleared the shapes of ``RM_IHPSG13_1P_BLDRV`` (22 min 27 s, 4 parts). It reported no
offgrid marker at all::

    run_top/top_without_bldrv_nazca_ppc_full.lyrdb 8 [("'Pin.f_M2'", 8)]

The eight ``Pin.f_M2`` markers lie in ``RM_IHPSG13_1P_COLCTRL2``, whose Metal2 pins lost
their enclosing metal with the cleared cell, and belong to the edited copy. Every one of
the 16,384 offgrid markers on the merged top therefore lies in that kit cell, and the
deck's count is complete rather than capped. The copy and the script stayed outside the
repository.

