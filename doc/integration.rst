Integration notes
=================

nazca-ppc is the phasing and prephasing corrector of the base-call chip. The chip
carries two of these blocks, one for each flow-cell surface. Each block takes cluster
intensities from the image-analysis block on its west edge, exchanges history records
with the DMA engine across the die and sends its calls out of its east edge. These notes
are for the chip's integration owner. Every view named here is written by ``make
views``. Ports and registers are specified in the interface specification, and the
floorplan and clocking in the specification.

Releases are named by their commit in the release list (Releases), with what changed
and what is open. Release 1.3 laid the top out again on a smaller die around the
partition of release 1.2, and releases 1.4 and 1.5 mend the top's RTL and lay it out
again on the same die. These notes give the outline, power grid and taps from the 1.3 top's
first full run, the build of the working tree at ``a321027`` (run records "Top
floorplan and grid of release 1.3" and "First full top run of release 1.3"), which the
1.4 and 1.5 tops keep, and the pins and clock arrivals of the 1.5 top, the build of
``0091a0c`` (run record "Release 1.5 of the top"). The sign-off, power, IR drop and hand-off views of the 1.3 to 1.5
tops are not in these notes, and the tables that give such figures name the release
1.1 run that they come from. Release 1.1 is commit ``2aee65c``, whose clean-clone runs are
recorded in run record "make signoff from a clean clone", section Release 1.1. The
sections Release 1.2 to Release 1.5 below give what changes at each release.

Release 1.1 keeps the RTL and the partition's layout of release 1.0 and changes the
top's pins. Every signal pin has a fixed ``sg13g2_buf_4`` beside it, as an input's only
load or an output's only driver, and each clock pin drives its tree's root buffer beside
the pin (Pin data). The partition's timing views are now written from the sign-off's
parasitics of their corner (run record "Partition timing views against the partition
netlist").

Both levels passed their whole sign-off on the layout of release 1.1. The partition
passed with 29 checks on the sources of ``53d73d5``, whose partition sources and layout
are those of ``0121975``, and its recorded figures are those of release 1.0. The top
passed with 30 checks on the sources of ``059e54a``, on a layout built from those
sources (SIGNOFF PASS, log excerpt ``runs/signoff_nazca_ppc.txt``, run record "Buffers
at the top's pins"). The top's sign-off figures below are from that run. The own checks,
flat timing on the sign-off's parasitics and the kit's full deck were run on the build
that both sign-offs took (working tree at ``25aae47``, which builds the same layout), and
the summed IR drop and the hand-off views were made from the two sign-offs. The views'
read-back now passes. Figures below name the run they come from, and the tapeout
checklist holds them against the limits.

Release 1.2
-----------

Release 1.2 is a metal-only ECO of the partition on the layout of release 1.1. For the
integrator it changes the following:

* Function. A call whose intensity field is 0 carries quality 0 (interface
  specification, Call word). In release 1.1 such a call with 0 < ``x1`` < 16 could
  carry any quality. Every other call is as before, and so are the other fields, the
  call word's format, the latency and the throughput.
* GDS. The partition's GDS differs from that of release 1.1 on metal and via layers
  only (Metal1 and above). Every layer below Metal1 is as taped out. The top's own
  layout is that of release 1.1, with the new partition cell in it.
* LEF and pins. The partition's abstract is byte-identical to that of release 1.1, and
  the top's outline, pins and taps are unchanged.
* Timing views. The Liberty, SPEF and netlist views are written again from the ECO
  partition and the sign-off runs of release 1.2. Only the rewired nets inside the
  partition differ, so the views are essentially those of release 1.1. The figures of release 1.2 are stated
  in the README and the run table, and the tables of these notes are those of
  release 1.1.

The hand-off set of release 1.2 comes from build/views as before, written by ``make
views`` from the ECO sign-off of each level.

Release 1.3
-----------

Release 1.3 sizes the top's receive FIFOs and call credits from their worst case and
lays the top out again. The partition is that of release 1.2, GDS and views alike. For
the integrator it changes the following:

* Function. The ports, registers, call word, latency bound and throughput are those of
  release 1.2.
* Outline. The block is 4,137.12 x 1,731.24 um (7.1623 mm2), 83.16 um lower than before,
  with a spine of 317.52 um. The width and the partitions' places in x are as before,
  and the north partitions now start at y = 1,024.38 um (Placement).
* Pins. The pins, their edges and each edge's two layers are as before. The west and
  east pins lie in the lower spine and have moved inside it, the north pins have moved
  inside the centre channel, and some pins are on the other layer of their edge (for
  example ``core_rst_n`` on Metal3 and ``call_valid`` on Metal5), so the LEF gives each
  pin's place and layer. ``core_clk`` stays at x = 30.24 um on the south edge.
* Power. The grid has 34 TopMetal2 pairs in two series, one from each partition row's
  outer edge, where it had 36 at one pitch. The north taps lie 83.16 um lower, and the
  south taps and the x of every tap are as before (Power).
* Test. The top's ten core_clk chains hold 670 or 671 flops, and a pattern takes 850
  shift cycles, set by the partition chains, where it took 868 (Test).
* GDS. The top's layout is new, and the partition cell in it is the partition GDS of
  release 1.2.

The hand-off views of release 1.3 are written by ``make views`` from its sign-off. The
tables of these notes on current, IR drop, pin capacitance, drive, antenna figures and
the views' read-back are still those of release 1.1.

Release 1.5
-----------

Release 1.5 mends the register-port front end's handling of a core reset near a reg_clk
edge and lays the top out again on the same die, grid and pins' stretches. The
partition is that of release 1.2, GDS and views alike. For the integrator it changes
the following:

* Register port. A core reset that falls within a nanosecond of a reg_clk edge during an
  access could hang the port, perform a write mixed from two accesses, or acknowledge a
  write and perform it again after the reset. Now every such access ends in one of the
  two outcomes of the interface specification (Resets). The port's timing is unchanged:
  an access is acknowledged on the same reg_clk edge as before.
* Test. The top keeps 6,839 flops and its chain lengths.
* Clock. The flat insertion of ``core_clk`` is 3.608 ns with 0.721 ns of skew (Clocks).
* GDS. The top's layout is new. Its ECO stage gives the core_clk outputs 0.1 ns more
  hold than their budgets, so that flat timing of both levels, which takes their
  reference inside a partition, meets hold there too. The partition cell is the partition
  GDS of release 1.2.

Release 1.4
-----------

Release 1.4 mends three faults of the top's RTL and lays the top out again on the same
die and grid. The partition is that of release 1.2, GDS and views alike. For the
integrator it changes the following:

* Resets. The top and the four partitions leave reset together, four core_clk edges
  after ``core_rst_n`` rises, where it was two (interface specification, Resets). The
  partitions' reset pins are driven from the top's synchronizer, so all four slot
  wheels start on one edge.
* Register port. An access that is not acknowledged when the core enters reset is held
  and performed after the reset, and ``csr_ack`` no longer rises during a core reset.
* W. The top passes W to its partitions. At W = 4 the netlist is that of the same RTL
  without it.
* Pins. The pins keep their edges, stretches and layers, and lie elsewhere within them
  (Pin data). The outline, the grid and its taps are those of release 1.3.
* Test. The top has 6,839 flops. Its ten core_clk chains hold 671 or 672 flops and its
  reg_clk chain 128, and a pattern still takes 850 shift cycles (Test).
* Clock. The flat insertion of ``core_clk`` is 3.755 ns with 0.740 ns of skew (Clocks).
* GDS. The top's layout is new, and the partition cell in it is the partition GDS of
  release 1.2.

The hand-off views of release 1.4 are written by ``make views`` from its sign-off. The
tables of these notes on current, IR drop, pin capacitance, drive, antenna figures and
the views' read-back are still those of release 1.1.

Neighbours and streams
----------------------

* The image-analysis block drives the intensity port. It numbers clusters from 0 after
  each core reset and does not restart at a chemistry-cycle boundary, so the batch tag
  counts on modulo 64.
* The DMA engine drives the load port and takes the drain port. At full rate it moves
  one record a cycle each way. Its load stream holds the records of every batch in index
  order, from index 0 after each core reset. It must not wait for the drain of a batch
  before it offers the next batch's first records, because the block orders the two
  itself.
* The blank slots of the closing pass read and write records like any other slot, so
  the DMA keeps loading and draining until STATUS.drained is set.
* The call sink on the east edge should hold ``call_ready`` high. Backpressure there is
  allowed but slows intake.

Placement
---------

The block is a rectangle of 4,137.12 x 1,731.24 um (7.1623 mm2), with its origin at the
southwest corner. The four partitions sit 2 x 2 around a spine 317.52 um high, with
60 um margins on the west and east and a 60 um channel between the columns. Pins lie only
where no partition is behind the edge:

=====  ================================================  ==============  ===============================
edge   ports                                             layers          stretch
=====  ================================================  ==============  ===============================
west   ``in_*``, ``load_*``, ``core_rst_n``              Metal3, Metal5  y = 706.86 to 1,024.38 um
east   ``drain_*``, ``call_*``                           Metal3, Metal5  y = 706.86 to 1,024.38 um
north  ``csr_*``, ``reg_clk``, ``reg_rst_n``             Metal2, Metal4  x = 2,038.56 to 2,098.56 um
south  ``scan_en``, ``test_mode``, ``scan_in``,          Metal2, Metal4  x = 2,038.56 to 2,098.56 um
       ``scan_out``
south  ``core_clk``                                      Metal2          x = 30.24 um (southwest corner)
=====  ================================================  ==============  ===============================

The west and east stretches are the spine and the north and south stretches the centre
channel. The LEF gives the place of every pin, and the pin placement follows each
layout, so the pins move between releases. In the final layout of release 1.5 (build of
``0091a0c``) the pin centres lie as follows (final DEF):

=====  ===========================================  ==============  ===========================
edge   ports                                        layers          pin centres
=====  ===========================================  ==============  ===========================
west   ``load_data``, ``load_valid``,               Metal3, Metal5  y = 742.98 to 849.66 um
       ``load_ready``
west   ``in_data``, ``in_valid``, ``in_ready``      Metal3, Metal5  y = 912.66 to 965.58 um
west   ``core_rst_n``                               Metal3          y = 989.94 um
east   ``drain_valid``, ``drain_ready``             Metal5          y = 818.58 to 819.42 um
east   ``drain_data``                               Metal3          y = 802.62 to 909.30 um
east   ``call_valid``, ``call_ready``               Metal5          y = 842.94 to 844.62 um
east   ``call_data``                                Metal5          y = 897.54 to 923.58 um
north  ``csr_*``, ``reg_clk``, ``reg_rst_n``        Metal2, Metal4  x = 2,041.44 to 2,096.16 um
south  ``scan_en``, ``test_mode``, ``scan_in``,     Metal2, Metal4  x = 2,041.44 to 2,096.16 um
       ``scan_out``
south  ``core_clk``                                 Metal2          x = 30.24 um
=====  ===========================================  ==============  ===========================

``reg_clk`` sits at x = 2,049.12 um and ``reg_rst_n`` at x = 2,046.24 um, both on
Metal2.

Orientation
~~~~~~~~~~~

Both instances keep their west edge toward the image-analysis block, so each is placed
R0 or MX:

===========  ================  ==============  =============  ===========  ===================  ===========
orientation  intensity, load   drain, calls    register port  test ports   ``core_clk``         use
===========  ================  ==============  =============  ===========  ===================  ===========
R0           west              east            north          south        southwest corner     allowed
MX           west              east            south          north        northwest corner     allowed
MY           east              west            north          south        southeast corner     not here
R180         east              west            south          north        northeast corner     not here
R90          south             north           west           east         southeast corner     not allowed
R270         north             south           east           west         northwest corner     not allowed
===========  ================  ==============  =============  ===========  ===================  ===========

MY and R180 turn the intensity and load pins away from the image-analysis block, whose
3.2 ns budget is set for an adjacent neighbour. A quarter turn (R90, R270 and their
mirrors) puts the block's rows and routing directions across the chip's. Two instances
stacked north and south, one of them in MX, face each other with either both register
ports or both sets of test ports. The grid's two series of strap pairs, 17 each, are
mirror images about the block's centre line, and so are the partitions' fill corridors,
so MX changes no timing and no drop. It does swap the rails of the tap rows (Power).

Keep-outs and halos
~~~~~~~~~~~~~~~~~~~

The block's GDS is filled up to its outline. The top's fill grids start at the die
origin and keep away only from the block's own shapes. We measured the filled GDS with a
KLayout script on the build of ``6436858`` and took the extent of every layer again on
the builds of ``0121975`` and ``25aae47``, which gave the same overall extent. On the
build of ``25aae47`` the centre channel's pin buffer rows also stand out at the south
and north edges. On the 1.3 top (build of ``a321027``) we took again the extent beyond
the outline of every layer and the extent of the top's own fill, which the figures below
give. Fill on Activ and Metal1 to Metal5 reaches the south edge, and on the other edges
lies at the outline or at most 2.32 um inside it, except Activ fill on the west edge,
where the margin's cells come first. The TopMetal2 straps end on the west and east
edges, and the twelve tap pins reach the north and south edges. A few shapes stand
beyond the outline, so the GDS spans x = -0.24 to 4,137.36 um and y = -0.63 to
1,731.87 um:

* NWell and pSD of the row ends, by up to 0.24 um, along the whole west edge and along
  the spine on the east edge (y = 706.47 to 1,024.77 um).
* In the west margin (x = 0 to 58.56 um), the rows on the south and north edges. Their
  Metal1 rail stands out by half its width (0.22 um), their Activ, contacts and pSD by
  up to 0.18 um, and the via stack that joins each rail to the margin's TopMetal1 trunk
  (x = 32.00 to 58.00 um) by 0.10 to 0.31 um on Metal2 to Metal5 and 0.63 um on
  TopMetal1.
* In the centre channel (x = 2,040.00 to 2,097.12 um), the pin buffers' rows on the
  south and north edges, by the same amounts, with their via stacks 6 um wide at the
  trunk's centre line (x = 2,080.56 to 2,086.56 um at the south edge) and the channel's
  TopMetal1 trunk (x = 2,070.56 to 2,096.56 um) by 0.63 um.

The chip keeps the distances below, taken from the kit's fill rules that the block's own
fill follows. Where a shape stands beyond the outline they count from that shape:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - layer
     - block shapes at the outline
     - chip keeps off the outline
   * - rows and cells
     - rows with their Metal1 rails and NWell reach the west and east edges, and in the
       west margin and the centre channel the south and north edges
     - rows stop 1.0 um short of the west and east edges and one row (3.78 um) short of
       the north and south edges, the halo that the top keeps around its partitions
   * - Activ
     - fill at the south and north edges and 2.32 um inside the east edge, NWell on the
       west and east edges
     - 1.0 um for fill (AFil.d from NWell, AFil.b 0.42 um from fill)
   * - Metal1 to Metal5
     - fill at the outline or within 1.48 um of it, the signal pins
     - 0.42 um for fill and for wires that run along the edge (MFil.b, MFil.c), with
       chip wires meeting the pins end-on
   * - TopMetal1
     - no fill; wires 2.0 um inside the west and east edges and 0.86 um inside the south
       edge, and the via stacks of the west margin and the centre channel across the
       south and north edges
     - 3.0 um for fill (TM1Fil.c)
   * - TopMetal2
     - straps end on the west and east edges and lie 2.15 um inside the north and south
       edges, where the tap pins (20 um wide) reach the edge
     - 3.0 um from the straps and taps for fill (TM2Fil.c), with chip wires reaching the
       block only at the taps

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

No layer over the block is free for the chip. The spine and margins route signals on
Metal1 to TopMetal1, the partitions occupy Metal1 to TopMetal1 over their whole outline,
and TopMetal2 carries the block's grid across the full width, with the partitions'
TopMetal2 fill between the strap pairs. Chip wires go around the block and reach it
only at its pins and taps.

Fill near and over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip adds no fill inside the outline on any layer. The block's sign-off reads it
with its own fill, and each partition inside it is the partition's signed-off GDS. The
partition keeps its fill out of a band along its outline (1.5 um on Metal1 to Metal5,
3.5 um on TopMetal1) and out of corridors over the top's TopMetal2 pairs, so the top's
fill leaves it as it is. ``make partition-xor`` found no difference on any of 56 layers
between the partition cell in the top's filled GDS and the partition's own GDS (build of
``25aae47``, release 1.1). The top's own area has no TopMetal1 or TopMetal2 fill. In
release 1.1 the grid alone met those densities, and in release 1.3 its straps cover
34.0% of the spine on TopMetal2, as computed from the grid (run record "Top floorplan and
grid of release 1.3"). Near the outline the chip's fill keeps the distances of the table
above.

The kit's window rules (M3Fil.h, for example, asks for 25% of Metal3 in any 800 x 800 um
window) were met on the block's die alone in release 1.1. On the merged, filled GDS of the build of
``25aae47`` the kit's full deck without its extra rules found no fill spacing or density
fault. A window that straddles the outline also holds chip area and is left to the
chip's DRC.

Power
-----

The block has one supply pair, VDD and VSS, fed from the chip grid on TopMetal2 and
nowhere else. The block's grid spans the die with 34 TopMetal2 pairs, each a 9 um VDD
strap and a 9 um VSS strap 5 um apart, in two series of 17 at a pitch of 51.06 um. The
south series starts 2.15 um from the south edge and the north series ends 2.15 um from
the north edge, and the two meet in the spine with 70.02 um from pair to pair. Each rail
has six taps, three on the south edge and three on the north, over the TopMetal1 trunks
in the west margin, the centre channel and the east margin. A tap is a 20 um wide
TopMetal2 pin that runs from the die edge to its rail's strap. On the south edge VDD's
strap is the outer one, and VSS's taps cross it through 30 um cuts; on the north edge
the roles swap. Every tap therefore meets the chip grid at the block's edge. Strap
centres of the taps, from ``build/top/power_taps.txt`` of the build of ``a321027``:

=====  ==========  ===========  ===========  =========
net    x (um)      y (um), R0   y (um), MX   layer
=====  ==========  ===========  ===========  =========
VDD    15.00       6.65         1,724.59     TopMetal2
VDD    2,053.56    6.65         1,724.59     TopMetal2
VDD    4,092.12    6.65         1,724.59     TopMetal2
VDD    15.00       1,710.59     20.65        TopMetal2
VDD    2,053.56    1,710.59     20.65        TopMetal2
VDD    4,092.12    1,710.59     20.65        TopMetal2
VSS    45.00       20.65        1,710.59     TopMetal2
VSS    2,083.56    20.65        1,710.59     TopMetal2
VSS    4,122.12    20.65        1,710.59     TopMetal2
VSS    45.00       1,724.59     6.65         TopMetal2
VSS    2,083.56    1,724.59     6.65         TopMetal2
VSS    4,122.12    1,724.59     6.65         TopMetal2
=====  ==========  ===========  ===========  =========

Current
~~~~~~~

The figures of this section and the next are those of the release 1.1 top. The power
and drop of the 1.3 to 1.5 tops come from their own sign-offs (1.5: 143.3 mW, 0.506%
drop at the workload). The top's sign-off of release 1.1
(``059e54a``) measured 141.69 mW for the block at the workload, which is full-rate
streaming with a bank drain and reload running. Its power check runs at the typical
corner (1.20 V) and counts each partition at its own run's 25.66 mW (partition sign-off,
``53d73d5``), 102.65 mW for the four. Per block, and so per rail, from the top's run on
``059e54a``:

===========================  ========  ============
power                        mW        mA per rail
===========================  ========  ============
workload                     141.69    118.1
1.25 times the workload      177.1     147.6
===========================  ========  ============

The chip carries two blocks, so its grid feeds twice this. How the current of a rail
divides among its six taps was not recorded.

IR drop
~~~~~~~

The block's limit is 2% per rail at 1.25 times the workload power. Static drop scales
with current, so the levels share 1.6% at the workload power:

===========================================  ========  ==========  ===========================
share                                        limit     measured    run
===========================================  ========  ==========  ===========================
top: taps to partition pins and top cells,   1.3%      0.500%      top sign-off, ``059e54a``
at the workload
partition: its pins to its cells, at the     0.3%      0.044%      partition sign-off,
workload                                                           ``53d73d5``
block: both levels summed, at 1.25 times     2%        0.680%      ``make ir-total`` on the
the workload                                                       runs of ``059e54a`` and
                                                                   ``53d73d5``
===========================================  ========  ==========  ===========================

The top's figure is that of VDD (6.00 mV), and its VSS drops 0.451% (5.41 mV). The top's
run fed the twelve taps of release 1.1 at their strap centres, with the north taps at
y = 1,793.75 um (VDD) and 1,807.75 um (VSS), and the partition's run its own TopMetal1
supply pins. The partition's VSS dropped 0.030% in the partition's sign-off of
release 1.0, on the same layout. Summed at the workload power, the two levels drop 0.544%.

The analysis holds every tap at the full supply, so the block's 2% starts at the taps.
The chip grid must bring the supply to all six taps of a rail at one potential. Its own
drop up to the taps is the chip's budget and is not part of the block's 2%.

Clocks
------

``core_clk`` enters on the south edge at x = 30.24 um, in the west margin (the
southwest corner). Its trunk runs north in the west margin to the spine, east along the
spine to the centre and through a balanced H to the partitions' clock pins
(specification, Clocking). The chip's tree takes the pin as a sink with the block's
insertion delay behind it. Arrivals after the ``core_clk`` pin:

=======  ====================================================  ==============  =======================================
corner   measure                                               ns              run
=======  ====================================================  ==============  =======================================
slow     every flop and SRAM clock pin, flat, earliest to      2.887 to 3.608  ``make top-clock-report``, build of
         latest (insertion 3.608 ns, skew 0.721 ns)                            ``0091a0c``
slow     the partitions' flops and SRAMs                       2.887 to 3.608  same
slow     the top's own registers                               3.168 to 3.394  same
slow     mean arrival at the top's registers                   3.363           top sign-off of release 1.1,
                                                                               ``059e54a``
typical  mean arrival at the top's registers                   2.176           same
fast     mean arrival at the top's registers                   1.519           same
=======  ====================================================  ==============  =======================================

The limits are 5.1 ns of insertion and 0.8 ns of skew. The latest pin is a flop of
``u_part1`` (``u_drain_tx.drain_data[103]``) and the earliest the clock of an SRAM in
``u_part2``, because each SRAM clock leads its capture flops. The 1.4 top gave 3.755 ns
of insertion and 0.740 ns of skew (build of ``bd345ef``), the 1.3 top 3.628 ns and
0.715 ns (build of ``a321027``), and release 1.1 3.749 ns and 0.719 ns (build of
``25aae47``). The lead
was 0.550 to 0.574 ns at the slow corner in the partition's flow of release 1.0
(``build/partition/9_final.log``), whose layout the partition keeps. The report counts
20,563 register clock pins (13,852 in the partitions, 16 of them SRAM clocks) and 62
that no clock reaches. These are the top's spare flops, whose clocks are tied. The
partitions' spare flops are on the clock tree and counted. The top's sign-off of
release 1.1 puts the skew at its own registers at 0.263 ns and the worst clock slew at 55.5 ps
(limit 150 ps). ``make views`` measures the early and late arrival of each clock at its
reference register for every corner on the routed top and writes them into the
stand-alone constraints (Views).

Port budgets count from the mean arrival of ``core_clk`` at the top's own registers,
taken at the register nearest that mean, not from the clock pin. The sign-off checks
that the port registers lie near it. The neighbours must therefore be timed to a clock
that arrives at that latency. Their port registers are balanced with the block's as if
the block's insertion were part of the chip's tree. In the top's sign-off of ``059e54a``
that is 3.363 ns after the pin at the slow corner, 2.176 ns at the typical and 1.519 ns
at the fast corner. The port registers of ``core_clk`` lie within 0.123 ns of that mean
(0.5 ns allowed). The block's Liberty views carry the insertion inside their arcs, so
a chip flow that times against them sees it directly. The budgets are external delays at
the block's pins, maximum as given and minimum 0 ns:

=================  ===========================  =====  ==================================  ==========
interface          ports                        edge   budget                              clock
=================  ===========================  =====  ==================================  ==========
intensity in       ``in_*``                     west   3.2 ns                              core_clk
history load       ``load_*``                   west   3.6 ns                              core_clk
history drain      ``drain_*``                  east   3.6 ns                              core_clk
call out           ``call_*``                   east   3.2 ns                              core_clk
register port      ``csr_*``                    north  9.0 ns                              reg_clk
scan, shift mode   ``scan_in``, ``scan_out``    south  10.0 ns                             both
scan, functional   ``scan_in``, ``scan_out``    south  1.8 ns (0 to 25), 5.0 ns (26)       per chain
=================  ===========================  =====  ==================================  ==========

The constraints also give 0.2 ns of setup and 0.05 ns of hold uncertainty, 5% OCV, a
``sg13g2_buf_4`` driver on every input and 20 fF on every output.

``reg_clk`` (50 MHz) is asynchronous to ``core_clk``. The block crosses between the two
inside its register-port bridge, so the chip times no path between them at this block.
The register port is timed against the mean arrival of ``reg_clk`` at its registers,
which the top's sign-off of ``059e54a`` puts at 0.505 ns (slow), 0.332 ns (typical) and
0.234 ns (fast) after the pin. Its port registers lie within 0.0066 ns of that mean
(0.6 ns allowed).

Pin data
--------

Every signal pin of the block has one ``sg13g2_buf_4`` beside it, placed and fixed ahead
of global placement (specification, Pin buffers). An input pin drives that buffer and
nothing else, and an output pin is driven by its buffer alone. A chip wire that reaches
an input therefore meets the buffer's input and the short stub of wire from the pin, and
one that reaches an output is driven by a ``sg13g2_buf_4`` through its stub. On the
build of ``a321027`` the farthest buffer lies 24.33 um from its pin (``call_data[26]``),
centre to centre (at most 25 um), and the longest routed stub is 25.26 um
(``drain_data[85]``, at most 40 um), both from ``make check-final``. The largest signal
input in the slow Liberty view of release 1.1 is 8.25 fF (``csr_wdata[30]``), against a
bound of 10 fF (``make views-check``).

Each clock pin drives only the root buffer of its tree, a ``sg13g2_buf_16`` beside the
pin. Its place is that of the final layout of release 1.5 (build of ``0091a0c``,
``make check-final``), and the pin capacitance is that of the Liberty views of release
1.1:

=========  =======================  ====================  ============  ========================
clock pin  root buffer              place, x and y (um)   from the pin  load, slow / typ / fast
=========  =======================  ====================  ============  ========================
core_clk   ``clock_root_core_clk``  30.48, 1.89           1.77 um       16.90 / 17.92 / 19.15 fF
reg_clk    ``clock_root_reg_clk``   2,049.36, 1,729.35    1.77 um       17.70 / 18.63 / 19.80 fF
=========  =======================  ====================  ============  ========================

The tables below are written by ``scripts/port_report.py`` with its ``--section`` option,
which reads the hand-off views of the build of ``25aae47`` (``make views``, from the two
sign-offs) and the top's sign-off of ``059e54a``::

    python3 scripts/port_report.py --views build/views --signoff build/signoff/nazca_ppc \
      --kit slow=<kit cell Liberty> typ=<kit cell Liberty> fast=<kit cell Liberty> \
      --rst <report> --csv <table> --section <file>

Every input pin of the block drives ``sg13g2_buf_4`` (269) or ``sg13g2_buf_16`` (2), and
every output is driven by ``sg13g2_buf_4`` (224). Pin capacitance is the largest of each
group in the Liberty model of each corner, which lumps the wire from the pin to its first
cell into the pin.

=============  =========  ============  =========  ==============
port group     slow (fF)  typical (fF)  fast (fF)  largest at
=============  =========  ============  =========  ==============
intensity in   7.2        7.1           6.9        in_data[34]
history load   8.0        7.8           7.6        load_data[112]
history drain  7.0        6.9           6.7        drain_ready
call out       4.2        4.4           4.6        call_ready
register port  8.2        8.0           7.7        csr_wdata[30]
scan           7.1        7.0           6.8        scan_in[16]
test controls  6.4        6.4           6.3        test_mode
resets         7.3        7.1           7.0        reg_rst_n
clocks         17.7       18.6          19.8       reg_clk
=============  =========  ============  =========  ==============

The chip may load each output up to the max_capacitance of its driver in the kit's
Liberty. The model's output transition is given at 20 fF, the load of the block's own
constraints, and its drive as the slope of delay against load there.

=============  ==================  ==================  =====================  ==================
port group     driver              max load (fF)       transition (ns)        drive (kohm)
=============  ==================  ==================  =====================  ==================
intensity in   sg13g2_buf_4 x 1    1200 / 1200 / 1200  0.058 / 0.038 / 0.025  1.29 / 0.84 / 0.56
history load   sg13g2_buf_4 x 1    1200 / 1200 / 1200  0.058 / 0.037 / 0.025  1.29 / 0.84 / 0.56
history drain  sg13g2_buf_4 x 129  1200 / 1200 / 1200  0.097 / 0.058 / 0.037  1.60 / 0.98 / 0.64
call out       sg13g2_buf_4 x 33   1200 / 1200 / 1200  0.071 / 0.045 / 0.029  1.37 / 0.88 / 0.58
register port  sg13g2_buf_4 x 33   1200 / 1200 / 1200  0.106 / 0.064 / 0.040  1.70 / 1.03 / 0.66
scan           sg13g2_buf_4 x 27   1200 / 1200 / 1200  0.102 / 0.061 / 0.038  1.65 / 1.00 / 0.65
=============  ==================  ==================  =====================  ==================

Load, transition and drive are given at the slow, typical and fast corners in that order.

A chip wire that reaches a pin is judged with the pin's antenna figures in the LEF. For
each layer from the pin's own upward, the partial metal area is the block's metal on that
layer that joins the pin through that layer or lower ones, without the pin shape. The
chip's ratio on a layer is its own wire's area plus that figure, over the gate area. The
table gives the worst pin of each group: the least gate and diffusion area, the largest
partial metal area of a pin summed over its layers, and the largest cumulative area ratio
inside the block.

=============  ==========  ===============  ===================  =================
port group     gate (um2)  diffusion (um2)  partial metal (um2)  ANTENNAMAXAREACAR
=============  ==========  ===============  ===================  =================
intensity in   0.3146      1.4136           3.838                14.5
history load   0.3146      1.4136           3.910                14.9
history drain  0.3146      1.4136           4.013                10.1
call out       0.3146      1.4136           3.437                5.2
register port  0.3146      1.4136           4.382                15.3
scan           0.3146      1.4136           4.382                15.3
test controls  0.3146      --               3.350                11.5
resets         0.3146      --               4.085                14.5
clocks         1.4508      --               1.117                1.3
=============  ==========  ===============  ===================  =================

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop
synchronizer in their own domain, and each partition has a synchronizer of its own on
``core_rst_n``. The interface specification (Resets) states their behaviour in full.
In short:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - alone
   * - ``core_rst_n``
     - 100 ns, 14 core_clk periods
     - Every core register returns to its reset value (coefficients, configuration,
       status, counters, pointers, expected index 0), slots in flight are lost, and both
       banks count as empty although the SRAMs keep their contents. ``in_ready``,
       ``load_ready``, ``drain_valid`` and ``call_valid`` stay low until the synchronizer
       releases. A register access not yet acknowledged is held and performed once after
       the reset, on the reset values.
   * - ``reg_rst_n``
     - 100 ns, 5 reg_clk periods
     - The register-port front end returns to idle with ``csr_ack`` low. Core registers
       keep their values and streaming goes on. An access in flight is performed whole
       or not at all, and a read-back shows which.

The clocks must run during the minimum length, since the synchronizers must see the
reset. At power-up we hold both resets low until both clocks run and for 100 ns after.
They may be released in either order: a register request raised while the core is
still in reset waits without an acknowledge and is performed when the core leaves reset.
``in_ready`` can rise four ``core_clk`` edges after ``core_rst_n`` rises, once the first
record has loaded. ``core_rst_n`` may fall at any point of a register access. The front
end then either acknowledges the access, at the latest on the reg_clk edge that the
reset reaches while that edge samples it, and the reset undoes it, or holds the access
without an acknowledge and performs it once after the reset. It never hangs and never
mixes two accesses. A core reset while calls or drain records are in flight loses them:
none leaves the call or drain port after the reset, and the next calls and records come
in order. ``make reset-drain`` resets the core at each of 144 cycles of a round of calls
and a drain, and runs the block from random register and memory values through its
power-up reset.

In test mode the synchronizers are bypassed and the raw pins reset the flops. The raw
``core_rst_n`` then has 7.0 ns from the pin to every flop, 3.0 ns to each partition's
pin and 4.0 ns inside it, which ``make flat-timing`` checks end to end.

Running the block
-----------------

A run is a sequence of chemistry cycles of ``N`` batches of 1,024 clusters each. The
register addresses are those of the interface specification (Registers).

1. Reset both domains (Resets). The block then holds the identity matrix, a row and lead
   of zero, CYCLE_BATCHES = 2, CONTROL.intake_enable = 1 and CONTROL.est_enable = 0.
2. If the streams may start before step 5, write CONTROL (0x01) = 0, which holds
   ``in_ready`` low.
3. Write CYCLE_BATCHES (0x03) = ``N``, from 2 to 64. Write DET_THRESHOLD (0x04) and
   RATE_MAX (0x05) if their reset values (1 and 102) do not suit.
4. Write the coefficient set: XTALK at 0x10 + 4r + c (M[r][c], 256 is 1.0), ROW at
   0x20 to 0x20 + W - 1 (0x23 at W = 4) and LEAD at 0x26. Then write COMMAND (0x02) = 1
   (apply). The broadcast takes 16 + W + 1 core cycles (21 at W = 4), after which the
   set is pending and commits with the first slot of the next chemistry cycle.
   STATUS.apply_pending (bit 8) reads 1 until the commit. Our testbench waits 64 core
   cycles after an apply before the first cluster.
5. Write CONTROL = 3 to open intake with the estimator on, or 1 with it off. The first
   chemistry cycle starts with the first slot and uses the pending set.
6. Stream. The first pass over a cluster emits no call, and each call is for the
   previous chemistry cycle, so calls start in the run's second cycle. With the estimator
   on, the block solves each cycle's sums while the next streams and writes the new row
   and lead itself, so the estimate from cycle t is used in cycle t + 2. EST_RESULT
   (0x0A) holds the last accepted p and q, CYCLE_COUNT (0x09) counts cycles and accepted
   solves, and STATUS bits 2 to 4 give the reason for a rejected solve.
7. A new set from software during the run is written whole and then applied once, as in
   step 4. A write to XTALK, ROW or LEAD while a set is broadcasting or pending cancels
   that set, the estimator's included, and sets STATUS.apply_cancelled (bit 5). Software
   then applies again.
8. At the end of the run, after the last cluster, write COMMAND = 4 (close) once. The
   closing pass issues ``N`` x 1,024 blank slots so that the last chemistry cycle is
   called, then drains the last bank. STATUS.closing (bit 10) and intake_closed (bit 12)
   are set meanwhile. Poll STATUS until drained (bit 11) is set. COMMAND = 2 (flush)
   drains without the closing pass, and the last cycle is then not called. Where the
   stream's last clusters are missing, the specification's closing pass says what comes
   back.
9. Read STATUS, DROP_COUNT (0x07) and SKIP_COUNT (0x08) for the run's index errors.
10. For the next run, hold ``core_rst_n`` low for at least 100 ns and start again at
    step 2. Intake stays closed until that reset. ``reg_rst_n`` need not be pulsed.

Test
----

In functional mode the chip holds ``scan_en`` and ``test_mode`` low. In shift mode both
clock pins run at 25 MHz (40 ns) from the tester with ``scan_en`` and ``test_mode`` high.
Each ``scan_out[n]`` follows ``scan_in[n]`` through one chain in one clock domain
(interface specification, Test):

==========  ==========  ======================================  ==============
chains      clock       registers                               flops a chain
==========  ==========  ======================================  ==============
0 to 15     core_clk    ``u_partN`` holds chains 4N to 4N+3     849 or 850
16 to 25    core_clk    the top's own core_clk registers        671 or 672
26          reg_clk     the top's reg_clk registers             128
==========  ==========  ======================================  ==============

A pattern takes 850 shift cycles, 34.00 us at 25 MHz, set by the partition chains. In
release 1.1 the top's chains of 868 set 868 cycles, and the earlier stitch of 21 chains
took 2,170. The spare flops are outside the chains, and so are the SRAMs. The SRAM
wrapper ties the macros' test inputs off, and the block gives no memory test at its
ports.

===========================================  ======================================  =====================================
check                                        result                                  run
===========================================  ======================================  =====================================
every chain traced in the routed netlists    27 of 27 chains, longest 850, 1,362     ``make scan-shift``, build of
and shifted in the simulator                 shift cycles; the partition alone 4 of  ``a321027``
                                             4, longest 850, 1,362 shift cycles
shift-mode timing, flat, sign-off            setup +1.033 ns (slow), hold +0.014 ns  release 1.1: ``make flat-timing``
parasitics                                   (fast)                                  on the sign-off parasitics of both
                                                                                     levels, build of ``25aae47``
shift-mode timing, partitions through        setup +1.034 ns (slow), hold +0.101 ns  top sign-off of release 1.1,
their views                                  (fast)                                  ``059e54a``
four-state simulation, no control output     pass                                    ``make xcheck``, ``f690ffa``
unknown after reset
===========================================  ======================================  =====================================

Views
-----

``make views`` writes the hand-off set into build/views/ from the signed-off databases,
once both levels' sign-off has run. It rebuilds no layout, and it refuses a layout, view
or constraint file that differs from the one that the sign-off read. The present set was
written from the build of ``25aae47`` after its two passing sign-offs, the partition's on
the sources of ``53d73d5`` and the top's on those of ``059e54a``, with every file held to
the digests of those runs. ``make views`` took 33 s (run record "Hand-off views and their
read-back" describes the set and its read-back):

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 42

   * - view
     - files
     - corners
     - contents
   * - GDS
     - ``nazca_ppc.gds``
     - one for all
     - the filled top that the sign-off read, with its four partitions and the kit's
       cells and SRAMs merged in
   * - LEF
     - ``nazca_ppc.lef``
     - one for all
     - the outline, every pin on its layer and edge, the supply pins at the twelve taps,
       and obstructions over the outline on every layer that the block uses
   * - Liberty
     - ``nazca_ppc_slow.lib``, ``nazca_ppc_typ.lib``, ``nazca_ppc_fast.lib``
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C, with the
       kit's SRAM model at -55 C)
     - timing models of the routed top in functional mode with its clocks propagated,
       the partitions timed by their own views of the same corner and the wires by the
       sign-off's extraction of that corner. Arcs count from the clock pins. The reset
       pins carry recovery and removal checks.
   * - Verilog
     - ``nazca_ppc.v``, ``nazca_ppc_pg.v``
     - one for all
     - the routed netlists of the top and the partition in one file, and a variant with
       every instance but the fill cells and each supply pin on VDD or VSS
   * - SPEF
     - ``nazca_ppc_<corner>.spef``, ``ppc_partition_<corner>.spef``
     - slow with maximum RC, typical, fast with minimum RC
     - the sign-off's extraction of each level. The partition's file is read under each
       ``u_part`` instance. The kit's extraction rules are nominal, so maximum and
       minimum RC scale the capacitance by 1.12 and 0.88.
   * - SDC
     - ``nazca_ppc_func.sdc``, ``nazca_ppc_shift.sdc``
     - the three corners in each file
     - stand-alone constraints that source no other file. A table gives the early and
       late arrival of ``core_clk`` and ``reg_clk`` at their reference registers, and
       each port budget is written as an explicit input or output delay on it, with the
       clocks propagated. The Tcl variable ``corner`` (slow, typ or fast) must be set
       before the file is read.
   * - manifest
     - ``manifest.txt``
     - one for all
     - the commit and the state of the tree, the digest of every source that the
       sign-off read, and the size and digest of every view

The hand-off constraints of this set carry these arrivals, in ns after the clock pin. A
``-max`` budget counts from the late arrival and a ``-min`` budget from the early one,
for inputs and outputs alike:

=========  =======  ======  ======  ======
clock      corner   early   late    mean
=========  =======  ======  ======  ======
core_clk   slow     3.1950  3.5313  3.3632
core_clk   typical  2.0668  2.2844  2.1756
core_clk   fast     1.4427  1.5946  1.5187
reg_clk    slow     0.4799  0.5304  0.5051
reg_clk    typical  0.3155  0.3487  0.3320
reg_clk    fast     0.2232  0.2467  0.2345
=========  =======  ======  ======  ======

``make views-check`` reads the set back as it lies. The open timer takes the netlist
with each corner's parasitics and the functional constraints, the netlist with the shift
constraints, and each Liberty view in a wrapper, whose port slacks must lie within
0.025 ns of the sign-off's at the slow and fast corners. Every LEF pin is held to its
buffer in the netlist (one buffer pin on the net, that buffer's gate or diffusion area in
the LEF, a stub within 40 um), and every signal input of the slow Liberty view to 10 fF.
The LEF is then compared with the GDS, the netlist with supplies with the plain netlist,
and the files with the manifest.

On the present set ``make -j3 views-check`` took 2 min 24 s and passed (VIEWS READBACK
PASS). The model's port slacks against the sign-off's, with the largest difference of
each row in ns:

======  =====  =====  =======  ========  ==========  ===================
corner  side   ports  matched  shadowed  largest     at
======  =====  =====  =======  ========  ==========  ===================
slow    max    489    462      27        -0.0086     ``drain_data[118]``
slow    min    489    488      1         -0.0055     ``in_data[54]``
typ     max    489    473      16        -0.0066     ``scan_out[3]``
typ     min    489    488      1         -0.0037     ``in_data[54]``
fast    max    489    473      16        -0.0029     ``scan_out[15]``
fast    min    489    488      1         -0.0032     ``load_data[103]``
======  =====  =====  =======  ========  ==========  ===================

The typical corner is shown but not judged. Flat timing of the views gives setup
+0.1661 ns at the slow corner and +2.2511 ns at the fast corner, the sign-off's figures.
Its hold (+0.2439 ns slow, +0.0831 ns fast) is lower than the sign-off's (+0.289 and
+0.101 ns), and the flat reading also times the partitions' own paths. Those hold paths
were not traced. The pin
check found 271 inputs and 224 outputs, every signal pin on one ``sg13g2_buf_4`` and
each clock pin on its ``sg13g2_buf_16``, and the LEF and GDS agree on the outline and
497 pins (507 shapes).

The partition's Liberty views, which time the partitions in the top's sign-off and in
the top's own views, are held to the partition's netlist by ``make partition-view-check``
(run record "Partition timing views against the partition netlist"). Over the slews and
loads that the top presents at the partition pins, no view's slack may lie more than
25 ps above the netlist's with the sign-off's parasitics. On the build of ``25aae47`` it
passed in 3 min 11 s, the most optimistic cases being +12.4 ps (slow, setup) and
+19.6 ps (slow, hold).

Known limitations
-----------------

* The sign-off, power, IR drop, flat timing and hand-off views of the 1.3 to 1.5 tops
  are not in these notes. The tables that give such figures are those of release 1.1
  and name their run (Release 1.3 to Release 1.5).
* The kit's DRC deck with its extra rules has run only in each level's sign-off, which
  reads the partitions in the top as black boxes. The full deck without them on the
  merged, filled top of the build of ``25aae47`` left only ``metal1_pin_Offgrid``,
  16,384 markers from one Metal1 pin rectangle at x = 0.001 um in the kit's SRAM cell
  ``RM_IHPSG13_1P_BLDRV``, 1,024 in each SRAM. With that cell's shapes cleared in a copy
  of the merged GDS of release 1.0, whose partitions are the same, the deck reported no
  offgrid marker, so the count holds them all. No LVS of the merged GDS with the
  partitions' contents has been run.
* The partition's Activ density is 35.21% against a 35% minimum (the kit's density deck
  on the partition's GDS of ``0121975``, which release 1.1 keeps).
* Hold at the fast corner has the least margin. The top's sign-off of ``059e54a`` gives
  +0.101 ns and flat timing of the build of ``25aae47`` +0.014 ns, against +0.166 ns and
  +0.167 ns of setup at the slow corner. The flat figure is the output ``call_data[30]``,
  timed against its reference register's flat arrival.
* Mutants survive at each level that no legal input reaches, 4 in the partition's draw
  and 8 in the top's: a second entry in a partition's receive FIFOs, both banks pending
  at once, a reserved record bit, the SRAM clock's edge in a simulation without delays
  and the timing of a drain start. Each is answered by argument in the records "Mutant
  survivors of the partition" and "Tests for the mutant survivors", so that logic is
  untested.
* The scan shift simulation runs without delays, so hold on the chain links rests on the
  shift-mode timing. No capture cycle and no test pattern has been run.
* Flat timing of both levels covers the slow and fast corners on the sign-off's
  parasitics, not the typical corner. Every extraction leaves the fill out.
* The simulator exits 0 on a failing bench, so every make rule that runs it judges the
  last line of its log.
* The block's fill reaches its outline, and a few of its shapes stand up to 0.63 um
  beyond it (Placement).
