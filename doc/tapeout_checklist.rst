Tapeout checklist
=================

nazca-ppc is signed off at two levels: the partition ``ppc_partition`` and the top
``nazca_ppc`` with its four partitions. The tables hold each level to the
specification's tapeout items and sign-off targets. Each row gives the limit, the figure
measured and the run that gave it.

The layout is built from ``0121975``, with the fixes that a review of the closure changes
asked for (design review, CR-1 to CR-7), made in ``965d3f8``, ``28d9e2d`` and
``0121975``: 9 um TopMetal2 straps 5 um apart, taps whose fingers reach the die edge,
whole spare groups within reach of every kind of spare cell, top wires kept out of the
partitions' TopMetal1 bands with a new check, a buffer at every input port of the
partition, and a unit
reach of 850 um in the top's floorplan check (run record "Fixes from the review of the
closure changes"). Both levels passed their whole sign-off on that layout: the partition
on the sources of ``0121975`` (SIGNOFF PASS, 29 checks), and the top on the sources of
``0150563`` (SIGNOFF PASS, 30 checks). The own checks, flat timing and the kit's full
deck were run on the build of ``0121975``, and the summed IR drop and the hand-off views
were made from the two sign-offs of that build.

Runs
----

=====  ==========================================================  =========  ==============================================
key    run                                                         commit     run record
=====  ==========================================================  =========  ==============================================
PS     partition sign-off, SIGNOFF PASS, 29 checks                 0121975    Fixes from the review of the closure changes
TS     top sign-off, SIGNOFF PASS, 30 checks, on the layout of     0150563    Fixes from the review of the closure changes;
       ``0121975``                                                            log excerpt ``runs/signoff_nazca_ppc.txt``
OC     ``make check-final``, ``top-clock-report``, ``scan-shift``  0121975    Fixes from the review of the closure changes
       ``partition-xor`` and ``check-top-floorplan`` on the build
       that PS took
FT     ``make flat-timing`` on the parasitics that PS and the      0121975    ``build/top/reports/flat_timing.txt``
       top's run on the same build extracted
IR     ``make ir-total`` on the reports of TS and PS               0121975    Fixes from the review of the closure changes
FD     the kit's full deck without its extra rules on the merged,  0121975    Partition fill kept clear of the top, section
       filled top GDS of the build that PS took                               After the review fixes
VW     ``make views`` and ``make views-check`` on the build of     0121975    Hand-off views and their read-back
       ``0121975``, from TS and PS
XC     ``make xcheck``, the four-state simulation of the block     f690ffa    Top placement timing
MR     bench and mutants alone on the sources with the 27-bit      after      Mutant survivors of the partition;
       scan ports, second round                                    6b9fb92    Tests for the mutant survivors
CB     the flow's logs of the build that PS took                   0121975    ``build/top/10_final.log``,
                                                                              ``build/partition/9_final.log``
RC     ``make signoff`` and ``make views`` in a clean clone, with  1718dcc    make signoff from a clean clone, section
       both sign-offs and every own check of ``make signoff``                 Release 1.0
RL     ``signoff run --release`` of both levels in that clone,     1718dcc    make signoff from a clean clone, section
       planting the own checks' faults (1 and 7, all caught)                  Release 1.0
=====  ==========================================================  =========  ==============================================

The layout inputs of ``0121975`` are those of ``28d9e2d``, so records that name the build
of ``28d9e2d`` describe the same layout. RC rebuilt that layout byte for byte and repeated the
figures of PS, TS, OC, FT and IR, so every row below holds for release 1.0 (``1718dcc``,
tag ``v1.0``), where RL passed with 31 and 32 checks.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 15 30 40 15

   * - item
     - limit
     - measured
     - run
   * - die area
     - the outline at RTL freeze, at most 1,399,000 um2
     - 1,398,565 um2 (1,978.56 x 706.86 um), goals 1 of 1 items
     - PS
   * - antenna
     - zero violations
     - 0 (antenna, 1 of 1 items)
     - PS
   * - fill and density on the final GDS
     - every density rule of the kit's deck on the filled GDS: 35% global on Activ and
       Metal1 to Metal5, 25% on TopMetal1 and TopMetal2, and the minimums in any
       800 x 800 um window
     - drc with the density deck, 3 of 3 items. The density deck's figures in that run:
       Activ 35.21%, GatPoly 24.31%, Metal1 35.89%, Metal2 35.52%, Metal3 37.93%,
       Metal4 43.83%, Metal5 46.42%, TopMetal1 37.95%, TopMetal2 27.82%.
     - PS
   * - decap share
     - at least 5% of the standard-cell area
     - 5.50%, 21,764 um2 on 395,670 um2
     - OC
   * - spare groups and reach
     - about 1% of instances, tied off, outside scan, no flop farther than 150 um from
       one
     - 62 groups, 310 spare cells and 124 ties, 1.44% of 21,460 instances (fill and
       decap aside); every flop within 139.08 um Manhattan of a spare cell of each of the
       5 kinds, farthest from a ``sg13g2_nor2_2`` (110.22 um straight from a spare flop);
       every input tied, the 62 spare flops clocked by the tree, none on a chain
     - OC
   * - port register band behind the throat
     - at most 65% local density
     - 62.6%, 1,374 cells
     - OC
   * - DRC
     - clean on the filled GDS, no waiver
     - drc 3 of 3 items
     - PS
   * - LVS
     - clean on the filled GDS
     - lvs 10 of 10 items; 71,192 instances, 21,718 nets and 442 ports compared
     - PS
   * - static IR drop
     - 0.3% at the workload power, the partition's share of 2% at 1.25 times it
     - 0.044% (VDD), 0.030% (VSS) at 25.66 mW
     - PS
   * - setup and hold per mode and corner
     - not negative in func and shift at the slow (maximum RC), typical and fast
       (minimum RC) corners, with 5% OCV and 0.2 ns of setup and 0.05 ns of hold
       uncertainty
     - slack 39 of 39 items. Slow, typical and fast: func setup +0.530, +3.001 and
       +3.754 ns, hold +0.220, +0.136 and +0.074 ns; shift setup +0.918, +2.088 and
       +2.753 ns, hold +0.220, +0.136 and +0.074 ns.
     - PS
   * - port budgets
     - 2.5 ns each side of every link port and 10 ns for scan in shift. This is the
       project's split of the link between spine and throat, since the specification
       sets budgets at the block's ports only.
     - sdc 22 of 22, constrained 19 of 19, slack 39 of 39 items; port registers within
       0.073 ns of their mean clock arrival (0.5 ns allowed)
     - PS
   * - slew, capacitance and fanout
     - Liberty's limits, fanout 8, clock slew at most 150 ps at the typical corner, a
       buffer at every port
     - electrical 19 of 19 items; worst slew 0.255 ns against 0.595 ns (an SRAM's
       A_MEN, slow), capacitance 5.7 fF against 64 fF, fanout 8, clock slew 53.4 ps,
       0 ports without a buffer
     - PS
   * - clock insertion and skew
     - 5.1 ns of insertion and 0.8 ns of skew over every flop and SRAM clock pin of the
       block, flat; each SRAM clock 0.5 to 0.6 ns ahead of its capture flops (slow)
     - flat 3.602 ns and 0.728 ns, the partitions' pins 2.874 to 3.602 ns; SRAM leads
       0.550 to 0.574 ns (CB); the partition alone 1.371 ns mean arrival and 0.134 ns
       skew (slow), clocks 10 of 10 items
     - OC, CB, PS
   * - crossings
     - every crossing has a listed scheme with its structure
     - crossings 3 of 3 items, ``core_rst_n`` released by the partition's own
       synchronizer
     - PS
   * - equivalence
     - final netlist proved equal to the synthesized netlist, and that to the RTL
     - equiv 6 of 6 items, a full proof of the routed netlist against the synthesized
       one. rtl 7 of 7 items, not a full proof: 409 of 11,522 compare points (registers
       of ``u_crosstalk``, ``u_phasing`` and ``u_basecall``) rest on 64 random runs of
       20,000 cycles. ``make equiv-units`` proves the same synthesized netlist equal to
       the RTL at all 203 outputs and 1,128 SRAM pins, from reset with ``scan_en`` at 0
       and registers not paired (run record "Equivalence of the synthesized netlists").
     - PS, own proof
   * - scan chains and shift
     - four chains, each in one clock domain, none ending on a synchronizer's first
       stage, shifted at 25 MHz
     - 4 of 4 chains traced and shifted, longest 850 flops; shift mode inside the
       slack items
     - OC, PS
   * - four-state after reset
     - no control output unknown after reset
     - not run on the partition alone; the block's check holds the four partitions
     - XC
   * - coverage and mutants
     - 90% of lines and branches; 85% of 30 mutants over all modules and 70% of 20 in
       control logic
     - 100% of lines, 96.1% of branches; mutants 28 of 30 (93%) and 18 of 20 (90%),
       the four survivors answered by argument in MR
     - PS, MR

Top
---

.. list-table::
   :header-rows: 1
   :widths: 15 30 40 15

   * - item
     - limit
     - measured
     - run
   * - die area and bench goals
     - the outline at RTL freeze, at most 7,507,000 um2; at least 1,000 clusters per
       1,000 cycles; a call at most 24 cycles after its intensity
     - 7,506,391 um2 (4,137.12 x 1,814.40 um), 1,000 clusters, 23 cycles; goals 3 of 3
       items
     - TS
   * - antenna
     - zero violations
     - 0 (antenna, 1 of 1 items); CB 0 net and 0 pin violations
     - TS, CB
   * - fill and density on the final GDS
     - as for the partition, on the filled top GDS with its partitions
     - TS: drc with the density deck, 3 of 3 items. FD: no fill spacing or density
       fault; Activ 35.99%, GatPoly 23.82%, Metal1 36.12%, Metal2 36.73%, Metal3 37.60%,
       Metal4 44.70%, Metal5 44.83%, TopMetal1 34.64%, TopMetal2 56.41%. The partitions
       in the top's GDS are the signed-off partition GDS: 0 of 56 layers differ (OC).
     - TS, FD, OC
   * - decap share
     - at least 5% of the standard-cell area
     - 5.48%, 46,260 um2 on 844,307 um2
     - OC
   * - spare groups and reach
     - about 1% of instances, tied off, outside scan, no flop farther than 150 um from
       one
     - 59 groups, 413 spare cells and 118 ties, 1.15% of 36,002 instances (fill and
       decap aside); every flop within 148.86 um Manhattan of a spare cell of each of the
       7 kinds, farthest from a ``sg13g2_a21oi_1`` (132.33 um straight from a spare
       flop); every input tied, the 59 spare flops' clocks tied, none on a chain
     - OC
   * - supply taps
     - VDD and VSS each from six taps on TopMetal2, three on the north edge and three on
       the south
     - six a rail, over the west, centre and east trunks on each edge, each tap pin
       20 um wide and reaching the die edge (``build/top/power_taps.txt``)
     - OC
   * - top wires over the partitions
     - top signals cross a partition only on TopMetal1 and keep out of its TopMetal1
       band; the project's check allows 1.0 um inside a partition
     - deepest 0.52 um inside a partition, a Metal4 wire at a pin of ``u_part2``
       (TOP WIRES, 351,125 segments)
     - OC
   * - DRC
     - clean on the filled GDS, no waiver
     - TS: drc 3 of 3 items, each partition taken as a hardened block that passed its
       own run (levels 1 of 1), and 0 router violations. FD leaves ``metal1_pin_Offgrid``
       alone, 16,384 markers from the kit's SRAM cell, in the partitions.
     - TS, FD
   * - LVS
     - clean on the filled GDS
     - TS: lvs 10 of 10 items, 0 faults at the partitions' edges, 115,147 instances,
       35,341 nets and 497 ports compared.
     - TS
   * - static IR drop
     - 1.3% at the workload power, the top's share; 2% for both levels summed at 1.25
       times the workload power
     - 0.502% (VDD, 6.02 mV) and 0.490% (VSS, 5.88 mV) at 141.25 mW, ir 2 of 2 items,
       fed at the strap centres of the twelve taps (``build/top/power_taps.txt``). Both
       levels summed: 0.546% at the workload and 0.682% at 1.25 times it.
     - TS, IR
   * - setup and hold per mode and corner
     - as for the partition
     - slack 45 of 45 items. Slow, typical and fast: func setup +0.359, +1.741 and
       +2.306 ns, hold +0.308, +0.160 and +0.060 ns; shift setup +1.234, +3.477 and
       +4.627 ns, hold +0.308, +0.160 and +0.060 ns. Flat, both levels: func setup
       +0.357 ns (slow) and +2.237 ns (fast), hold +0.122 ns (slow) and +0.044 ns
       (fast); shift setup +1.232 ns (slow) and +4.627 ns (fast), hold +0.122 ns (slow)
       and +0.044 ns (fast), 53,501 endpoints timed in each session, none unconstrained.
     - TS, FT
   * - port budgets
     - ``in_*`` 3.2 ns, ``load_*`` and ``drain_*`` 3.6 ns, ``call_*`` 3.2 ns,
       ``csr_*`` 9.0 ns in func, ``scan_*`` 10.0 ns in shift, counted from the mean
       clock arrival at the top's registers, with a ``sg13g2_buf_4`` driver and 20 fF
     - sdc 23 of 23, constrained 19 of 19, slack 45 of 45 items; clocks 16 of 16 items,
       the core_clk port registers within 0.099 ns of their mean arrival (0.5 ns
       allowed), the reg_clk ones within 0.006 ns (0.6 ns allowed)
     - TS
   * - slew, capacitance and fanout
     - as for the partition
     - electrical 19 of 19 items, fanout 8, clock slew 67 ps, 0 ports without a buffer,
       worst slew 2.45 ns against 2.507 ns (``u_link3.part_in_valid`` SCE, slow), worst
       capacitance 239.7 fF against 300 fF.
     - TS
   * - clock insertion and skew
     - 5.1 ns of insertion and 0.8 ns of skew over every flop and SRAM clock pin of the
       block, flat
     - flat 3.602 ns and 0.728 ns, the top's registers 3.067 to 3.259 ns, 59 unclocked
       pins, all of them spare flops; the sign-off's own measure at the top's flops
       3.188 ns mean arrival and 0.217 ns of skew (slow, TS). CB through the partitions'
       views: earliest 1.17 ns (fast), latest 3.55 ns (slow).
     - OC, TS, CB
   * - crossings
     - every crossing has a listed scheme with its structure
     - crossings 6 of 6 items: the register port's request, acknowledge and core-active
       synchronizers, its held data, both resets and the partitions' reset pins
     - TS
   * - equivalence
     - final netlist proved equal to the synthesized netlist, and that to the RTL
     - equiv 6 of 6 items, a full proof of the routed netlist against the synthesized
       one. rtl 7 of 7 items, not a full proof: 64 of 27,538 compare points (the
       ``u_estimator`` product registers) rest on 64 random runs of 20,000 cycles.
       ``make equiv-units`` proves the same synthesized netlist equal to the RTL at all
       197 outputs and 932 partition pins, from reset with ``scan_en`` at 0 and
       registers not paired (run record "Equivalence of the synthesized netlists").
     - TS, own proof
   * - scan chains and shift
     - each chain in one clock domain, none ending on a synchronizer's first stage,
       shifted at 25 MHz
     - 27 of 27 chains traced and shifted, 22,391 flops: chains 16 to 25 of 867 or 868
       flops, chain 26 of 126, the longest 868
     - OC
   * - four-state after reset
     - no control output unknown after reset
     - pass; no run recorded since the RTL freeze, nor with the 27-bit scan ports
     - XC
   * - coverage and mutants
     - 90% of lines and branches; 85% of 30 mutants over all modules and 70% of 20 in
       control logic
     - 98.9% of lines, 97.6% of branches; mutants 26 of 30 (87%) and 16 of 20 (80%),
       the eight survivors answered by argument in MR
     - TS, MR
   * - hand-off views
     - every view written from the signed-off databases and read back, the Liberty
       models' port slacks within 25 ps of the sign-off's at the slow and fast corners
     - all 15 views and the manifest written from TS and PS, each file held to their
       digests. The read-back fails at the slow corner on one port, ``scan_in[9]``, by
       26.7 ps on hold against the sign-off and 73 ps on setup against the flat reading
       of the views, where the functional sign-off times no path from it. Every other
       port lies within 25 ps (largest 24.4 ps, ``csr_wdata[3]``, slow), the fast corner
       within 20.1 ps. Flat timing of the views equals the sign-off's setup and fast hold
       within 0.3 ps. The netlist, parasitics, LEF, GDS, supply netlist and manifest
       checks pass. The views of ``6436858`` had 12 port checks over at the slow corner.
     - VW

Not run
-------

* The kit's DRC deck with its extra rules on the merged GDS, and LVS of the merged GDS
  with the partitions' contents. The top's sign-off runs both with the partitions as
  black boxes.
* Timing with the fill in the extraction. Both levels were extracted without it.
* Flat timing at the typical corner.
* A scan capture cycle or any test pattern. The shift simulation runs without delays.
* The four-state simulation of the partition alone, and of the block since the RTL
  freeze.
* The split of each rail's current among its six taps.
