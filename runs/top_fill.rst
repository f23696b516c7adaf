Top density fill
================

The top's sign-off (record "Top sign-off, first whole runs") failed DRC on density
alone. The merged top GDS had fill only inside the four partitions, which the partition
flow fills on its own. The spine, the center channel and the margins had none. We added a
fill step for the top (``flow/top/fill.drc``, run by KLayout) and checked a copy of the
merged GDS with the kit's DRC deck (``run_drc.py``), first the density rules alone and
then every rule but the extra ones.

Method
------

The step reads the merged GDS and fills only the top's own area. The partitions' outlines
are kept out with a halo of 1.5 um for Activ and 0.5 um for the metals.

* Activ takes 4 um squares at a 4.6 um pitch. Cell outlines, wells, poly and contacts
  are kept out by the Activ fill rules, so this fill lands in the center channel and the
  east margin, which have no rows.
* Metal1 to Metal5 take blocks of one 1.42 um grid: the kit's 2.42 um squares, then bars
  of three and two cells along the routing direction, then 1 um squares. Blocks that share
  no grid cell keep 0.42 um apart.
* Metal2 first takes 4.58 um squares where the area is open. It ends with a pass that
  fills what is left of the gaps between wires and via pads. These gaps are opened by
  0.5 um and cut on a 4.9 um grid, and any piece narrower than 1 um or nearer than
  0.42 um to another is dropped.
* TopMetal1 and TopMetal2 get no fill.

Booleans run in 200 um tiles on 4 threads. The fills run flat, so every grid starts at
the die origin.

The kit's full deck showed faults on the unfilled GDS that the top's sign-off had not
reported, because sign-off reads the partitions as black boxes. The partitions' own fill
comes within the fill spacing of the top's wires and straps, where the top's wires enter
a partition and where the TopMetal2 straps cross one. The counts below are the same on
the unfilled and on the first filled GDS::

    TM2Fil.c 14952   TM1Fil.c 219   M1Fil.c 362   M2Fil.c 304
    M3Fil.c 1215     M4Fil.c 1461   M5Fil.c 524

The fill step now also drops each element of a partition's fill that lies too near a
top shape of its layer. In the top's GDS the partition cell gives up every element that
any instance drops, and the top puts it back for the instances that keep it. The
partition's own GDS is not changed. Per instance, this dropped 11,025 of 13,230
TopMetal2 fill elements, 53 or 54 TopMetal1 elements, and 1 to 1,169 elements on each of
Metal1 to Metal5.

Results
-------

Global density from the density deck, before and after fill (limits 35% for Activ and
Metal1 to Metal5, 25% for TopMetal1 and TopMetal2):

==========  ========  ==============  ===================
layer       unfilled  filled (first)  filled, final step
==========  ========  ==============  ===================
Activ       34.25%    35.74%          35.74%
GatPoly     23.79%    23.79%          23.79%
Metal1      33.61%    36.45%          36.45%
Metal2      28.31%    36.76%          36.69%
Metal3      33.21%    37.00%          36.98%
Metal4      33.99%    43.26%          43.13%
Metal5      38.78%    43.44%          43.43%
TopMetal1   35.45%    35.45%          35.30%
TopMetal2   60.66%    60.66%          45.52%
==========  ========  ==============  ===================

The unfilled GDS fails the density deck (exit status 1)::

    Violated rules are : {'M3Fil.h', 'M4.j', 'M2Fil.h', 'M2.j', 'M4Fil.h', 'AFil.g', 'M3.j', 'M1.j'}

with 19 windows under 25% on Metal2, 2 on Metal3 and 11 on Metal4. The first filled GDS
passes it with no marker. An earlier version of the step, with the grid passes alone and
no Metal2 gap pass, reached 35.02% on Metal2 and left five Metal2 windows at 23.4% to
24.8%. That decided the gap pass.

The full deck without the extra rules (``--mp=4 --disable_extra_rules``) on the final
step's GDS leaves one rule::

    Violated rules are : {'metal1_pin_Offgrid'}

Every density rule passes on it. The 16,384 markers lie inside a partition and not on any fill layer. The offgrid table
alone on the unfilled GDS gives the same rule with the same count. The deck stops at
16,384 markers, so the two sets were not compared marker by marker.

=================================================  ============  ===========
run (4 threads or 4 processes)                     wall time     peak memory
=================================================  ============  ===========
fill step, final                                   5 min 10 s    2.4 GB
density deck, unfilled                             9 min 50 s    1.7 GB
density deck, filled                               7 min 29 s    n/m
full deck without extra rules, first filled GDS    34 min 52 s   6.0 GB
full deck without extra rules, final step          30 min 43 s   5.8 GB
=================================================  ============  ===========

Offgrid markers
---------------

A later scan of the partition's filled GDS (build of ``ef3deb7``) for Metal1 pin shapes
(layer 8/2) with a vertex off the 5 nm grid, cell by cell with a KLayout script, found
one such shape in one cell, ``RM_IHPSG13_1P_BLDRV``: a rectangle from x = 0.001 to
0.601 um inside the kit's SRAM. That cell is placed 256 times in each SRAM, and the top
holds 16 SRAMs. The kit's standard-cell GDS has none, and no cell of the project's own
layout has one. The markers therefore come from the kit's SRAM layout, which the
project takes as it is. A later count (record "Partition fill kept clear of the top", section
Offgrid markers counted) showed that the 16,384 markers are all of them.

Not checked
-----------

* The extra rules of the deck, and sign-off's own DRC run on the filled GDS.
* Antenna rules. The fill is floating, so the step cannot change them.
* LVS. The kit's LVS joins fill with drawn metal. The fill keeps its spacing from every
  drawn shape and forms no device, but no LVS run was made.
* Timing with the fill. Extraction for the top sign-off ran without fill, and the new
  Metal2 gap fill runs along signal wires at 0.42 um.
* Whether sign-off accepts a partition cell in the top's GDS that differs from the
  partition's signed-off GDS by the dropped fill elements.
* A second run for the same output file. The fill and the drops are computed from fixed
  grids, but the file itself was not compared byte for byte.
