Top floorplan and grid of release 1.3
=====================================

Release 1.3 sizes the top's stores from their worst case (commit ``00a36d0``). The top's
floorplan derives the spine from the cell area of the top's own units, so the spine and
the die came down with the cells. The partitions are those of release 1.2 and keep their
TopMetal2 fill out of fixed rows, which the old even pitch of the top's strap pairs met
only on the old die. The grid was therefore changed to lay the pairs from each partition
row's outer die edge (commit ``a321027``).

The 1.3 figures below come from the first full run of the 1.3 top, a build of the
working tree at ``a321027``: its floorplan and grid stages, and
``make check-top-floorplan`` on the placed top. Release 1.1's figures (release 1.2 keeps
its top layout) are those of the specification and of the 1.1 top's floorplan stage in the
clean clone of ``2aee65c`` (record "make signoff from a clean clone").

Spine
-----

The west, middle and east units span the spine, and the link units of a south and a
north partition share a column of it. The floorplan stage therefore sizes the spine for
the three spanning units and twice the larger link unit of each column, with every flop
counted at its scan size. These cells may fill ``region_fill`` (0.50) of their regions
over ``spine_use`` (0.85) of the spine's length, and the result is rounded up to whole
rows of 3.78 um, with 300 um at least::

    spine = (west + middle + east + 2 max(link0, link2) + 2 max(link1, link3))
            / (0.50 x 0.85 x 4,137.12 um)

Units and regions from the floorplan log, cell area in um2 and region in um (width x
height):

==================================  ===========  ===========  ==========  ==========  ============  ============
unit                                cells 1.1    cells 1.3    area 1.1    area 1.3    region 1.1    region 1.3
==================================  ===========  ===========  ==========  ==========  ============  ============
``west`` (intake, load, credits)    1,559        1,511        41,189      40,501      206 x 401     255 x 318
``middle`` (estimator, registers)   10,104       9,681        175,006     170,804     874 x 401     1,076 x 318
``east`` (drain and call merge)     2,356        2,441        70,444      71,110      352 x 401     448 x 318
``u_part0_link``                    2,321        1,525        103,199     67,848      1,030 x 200   855 x 159
``u_part1_link``                    2,355        1,567        103,553     68,274      1,034 x 200   860 x 159
``u_part2_link``                    2,310        1,532        103,023     67,915      1,028 x 200   856 x 159
``u_part3_link``                    2,486        1,687        104,646     69,317      1,045 x 200   873 x 159
area the spine must hold                                      702,329     556,879
spine needed                                                  399.44      316.72
spine, whole rows                                             400.68      317.52
                                                              (106 rows)  (84 rows)
==================================  ===========  ===========  ==========  ==========  ============  ============

Each link unit holds its partition's drain and call receive FIFOs, and that is where the
new store sizes took the area: each link unit lost about 35,300 um2 and a third of its
cells. The end and middle units changed by less than 4,300 um2. With the lower spine the
regions of the spanning units grew wider for the same area, and the link regions
narrower.

From the floorplan log::

    units grown in 5 rounds, 385 um2 of cells left free
    die 4137.12 x 1731.24 um, partition 1978.56 x 706.86 um, channel 60.00 um, spine 317.52 um
    region middle: 9681 instances, 170804 um2 in 1076 x 318 um at 1531 707
    region u_part3_link: 1687 instances, 69317 um2 in 873 x 159 um at 2651 866

At global placement the regions' cells filled 51.2% (links) to 54.2% (middle) of them, at
a target density of 0.60.

Die
---

The width is set by the partitions, the margins and the channel, and does not change
(60 + 1,978.56 + 60 + 1,978.56 + 60 um). The height is twice the partition's 706.86 um
plus the spine:

=================  ========================  ========================
figure             release 1.1 and 1.2       release 1.3
=================  ========================  ========================
spine              400.68 um                 317.52 um
die                4,137.12 x 1,814.40 um    4,137.12 x 1,731.24 um
die area           7.5064e6 um2              7.1623e6 um2
spine (y)          706.86 to 1,107.54 um     706.86 to 1,024.38 um
north partitions   at y = 1,107.54 um        at y = 1,024.38 um
=================  ========================  ========================

The die is 344,043 um2 (4.6%) smaller than before, and 137,652 um2 under the goal of
7.30e6 um2 in the top's sign-off configuration, which is about 33 um of die height.

``make check-top-floorplan`` on the placed top found 0 faults, among them::

    PASS  die:spine                  317.52 um
    PASS  die:height                 1731.24 um, two partitions and the spine
    PASS  partitions:u_part2         MX at 60.00 1024.38 FIRM, north west MX wanted
    PASS  pins:left                  197 pins, 0 off their stretch or layer
    PASS  taps:VDD                   north over {west channel east}, south over {west channel east}, 0 elsewhere
    PASS  units:middle               1492 registers centred at 1993.97 871.58
    PASS  scan:balance               longest core_clk chain 671 flops, partition chains 850

TopMetal2 pairs
---------------

Each partition keeps its TopMetal2 fill out of rows 23 um tall at 2.15 + 51.06k um from
its outer edge (specification, Fill). Up to release 1.2 the top laid its pairs at one
even pitch from 2.15 um above the south edge to 2.15 um below the north edge. The die is
1,413.72 + 3.78m um tall for a spine of m rows, and that pitch comes to 51.06 um only at
m = 106, the 400.68 um spine. By the old rule the 317.52 um spine would have taken 35
pairs at 50.11 um, and the second pair over ``u_part0`` would already lie 0.95 um below
its row, so the grid stage's fill-row check would have stopped it.

The grid stage now lays the south series from the south edge upwards and the north series
from the north edge downwards, both at the partitions' 51.06 um. As many pairs go in as
leave at least the wide-metal spacing of 5 um between the two series (a pitch of 28 um
between their pairs), and the south series takes the larger half::

    pairs = floor((1,731.24 - 2 x 2.15 - 2 x 23 - 5) / 51.06) + 2 = floor(32.82) + 2 = 34

That gives 17 pairs in each series. The last pair of the south series starts at
2.15 + 16 x 51.06 = 819.11 um and the first of the north series at
1,731.24 - 2.15 - 23 - 16 x 51.06 = 889.13 um, so the closing gap is 70.02 um from pair
to pair and 47.02 um between their facing straps. A 35th pair would leave 18.96 um from
pair to pair, less than the 28 um needed. With two series of equal length the grid is
symmetric about the die's centre line, as before.

Pairs near and in the spine, counted from each series' own edge, by the lower edge of
the pair:

=======================  ===========================  =======================
series                   lower edges (um)             over
=======================  ===========================  =======================
south, pair 14           665.93                       ``u_part0``, ``u_part1``
south, pairs 15 to 17    716.99, 768.05, 819.11       spine
north, pairs 17 to 15    889.13, 940.19, 991.25       spine
north, pair 14           1,042.31                     ``u_part2``, ``u_part3``
=======================  ===========================  =======================

From the grid log::

    grid: 34 TopMetal2 pairs, 17 from the south edge and 17 from the north at 51.06 um, closing gap 70.02 um
    grid: every TopMetal2 strap over a partition lies in its pair rows

The stage's supply check then found every shape of VDD and of VSS connected.

TopMetal2 density
-----------------

We computed the TopMetal2 density of the spine from the grid. The spine (y = 706.86 to
1,024.38 um) holds six whole pairs, the last three of the south series and the first
three of the north series, and each of their 12 straps of 9 um runs the full width of the
die. TopMetal2 therefore covers 12 x 9 / 317.52 = 34.0% of the spine. The union of the
VDD and VSS TopMetal2 shapes of the final DEF (straps, cut straps and tap fingers),
clipped to the same band, gives the same 34.0% (446,809 of 1,313,618 um2). The same
count on the 1.1 top gives eight pairs in its 400.68 um spine, 35.9%.

===================================  ===========  ===========
area                                 release 1.1  release 1.3
===================================  ===========  ===========
spine, full width                    35.9%        34.0%
south and north bands, full width    35.7%        35.7%
whole die, the grid alone            35.7%        35.4%
===================================  ===========  ===========

The bands beside and over the partitions hold 14 pairs each on 706.86 um, as before.
Over the partitions the partitions' own TopMetal2 fill adds to this. The kit's rules
keep TopMetal2 density between 25% and 70% (record "Partition fill kept clear of the
top"), and the top's own area gets no TopMetal2 fill.

Taps and IR sources
-------------------

The taps stay over the three TopMetal1 trunks. On the south edge VDD's strap is the
outer one and on the north edge VSS's. The north taps now sit on the north series' outer
pair, whose VSS and VDD straps end 2.15 um and 16.15 um below the north edge. Strap
centres from the grid stage's tap file (build/top/power_taps.txt):

=====  =====  ============================  ===========  ===========
net    edge   x (um)                        y 1.1 (um)   y 1.3 (um)
=====  =====  ============================  ===========  ===========
VDD    south  15.00, 2,053.56, 4,092.12     6.65         6.65
VDD    north  15.00, 2,053.56, 4,092.12     1,793.75     1,710.59
VSS    south  45.00, 2,083.56, 4,122.12     20.65        20.65
VSS    north  45.00, 2,083.56, 4,122.12     1,807.75     1,724.59
=====  =====  ============================  ===========  ===========

These twelve points are the power sources of the drop analysis. The global route stage
writes the six VDD taps into the sources of its own drop estimate, and the top's
sign-off configuration names the same twelve points. The flow's estimate, with the power
that the analysis itself puts on the top's own cells (30.2 mW) and every tap at 1.08 V,
gave a worst drop of 6.79 mV on VDD, 0.63%, against 0.73% (36.1 mW) at the same stage
of the 1.1 clean clone. This figure only shows
that the sources lie on the grid of the smaller die. It is neither the workload's power
nor the sign-off's analysis.

Fill-row check on a bad grid
----------------------------

The grid stage was run once more on the placed pins (build/top/3_pins.odb), from a copy
of flow/top/grid.tcl whose north series starts 0.78 um low, the miss that the even pitch
would have given pair 13 at a 347.76 um spine. The stage stopped at its fill-row check::

    grid: TopMetal2 straps outside the partitions' pair rows: {u_part2 VDD 16.930 to 25.930} {u_part2 VDD 67.990 to 76.990} ...

Not checked
-----------

- The kit's DRC on the filled 1.3 top, its density rules and the fill spacing beside the
  partitions' corridors (TM2Fil.c) included, and the static IR drop at the workload power.
  Both come from the top's sign-off of this layout, which has its own record.
- The TopMetal2 densities above are computed from the DEF, not by the kit's density
  deck, and no density in windows was computed.
