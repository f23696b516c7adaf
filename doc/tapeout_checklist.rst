Tapeout checklist
=================

nazca-ppc is signed off at two levels: the partition ``ppc_partition`` and the top
``nazca_ppc`` with its four partitions. The tables hold each level to the
specification's tapeout items and sign-off targets. Each row gives the limit, the figure
measured and the run that gave it.

Both levels passed their whole sign-off (SIGNOFF PASS) on the layout built from
``6436858``: the partition on the sources of ``6436858`` with 29 checks, and the top on
``637f83f``, whose later commits changed no layout input, with 30 checks. The own
checks, flat timing, the kit's full deck and the hand-off views were run on the same
build. A review of those changes then asked for the fixes of
``965d3f8`` and ``28d9e2d`` (design review, CR-1 to CR-7: taps that reach the die edge,
9 um straps 5 um apart, whole spare groups, top wires kept out of the partitions' bands,
a buffer at every input port). The sign-off of the layout with them is recorded in the
run records after those commits; the figures here remain those of ``6436858``.

Runs
----

=====  ==========================================================  =========  ==============================================
key    run                                                         commit     run record
=====  ==========================================================  =========  ==============================================
PS     partition sign-off, SIGNOFF PASS, 29 checks                 6436858    Top sign-off, first whole runs
TS     top sign-off, SIGNOFF PASS, 30 checks, on the layout of     637f83f    Top sign-off, first whole runs
       ``6436858``
OC     ``make check-final``, ``top-clock-report``, ``scan-shift``  6436858    Top spares by Manhattan reach and balanced top
       and ``partition-xor`` on the build that PS and TS took                 chains; Partition fill kept clear of the top
FT     ``make flat-timing`` on the parasitics that PS and TS       6436858    Top sign-off, first whole runs
       extracted, and ``make ir-total`` on their drops
FD     the kit's full deck without its extra rules on the merged,  6436858    Partition fill kept clear of the top
       filled top GDS, and its density deck on the partition GDS
VW     ``make views`` and ``make views-check`` on PS and TS        6436858    Hand-off views and their read-back
XC     ``make xcheck``, the four-state simulation of the block     f690ffa    Top placement timing
MR     bench and mutants alone on the sources with the 27-bit      after      Mutant survivors of the partition;
       scan ports, second round                                    6b9fb92    Tests for the mutant survivors
CB     the flow's logs of the build that PS and TS took            6436858    ``build/top/10_final.log``,
                                                                              ``build/partition/9_final.log``
=====  ==========================================================  =========  ==============================================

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
     - drc with the density deck, 3 of 3 items. The density deck alone: Activ 35.23%,
       GatPoly 24.31%, Metal1 35.91%, Metal2 35.54%, Metal3 37.88%, Metal4 43.76%,
       Metal5 46.75%, TopMetal1 37.95%, TopMetal2 27.82%.
     - PS, FD
   * - decap share
     - at least 5% of the standard-cell area
     - 5.50%, 21,789 um2 on 396,187 um2
     - OC
   * - spare groups and reach
     - about 1% of instances, tied off, outside scan, no flop farther than 150 um from
       one
     - 61 groups, 1.42% of 21,496 instances (fill and decap aside), farthest flop
       139.80 um Manhattan (110.04 um straight), every input tied, the 61 spare flops
       clocked by the tree, none on a chain
     - OC
   * - DRC
     - clean on the filled GDS, no waiver
     - drc 3 of 3 items
     - PS
   * - LVS
     - clean on the filled GDS
     - lvs 10 of 10 items; 70,928 instances, 21,754 nets and 442 ports compared
     - PS
   * - static IR drop
     - 0.3% at the workload power, the partition's share of 2% at 1.25 times it
     - 0.038% (VDD), 0.032% (VSS) at 25.44 mW
     - PS
   * - setup and hold per mode and corner
     - not negative in func and shift at the slow (maximum RC), typical and fast
       (minimum RC) corners, with 5% OCV and 0.2 ns of setup and 0.05 ns of hold
       uncertainty
     - slack 39 of 39 items. Slow, typical and fast: func setup +0.563, +3.004 and
       +3.797 ns, hold +0.223, +0.141 and +0.080 ns; shift setup +1.031, +2.182 and
       +2.841 ns, hold +0.223, +0.141 and +0.080 ns.
     - PS
   * - port budgets
     - 2.5 ns each side of every link port and 10 ns for scan in shift. This is the
       project's split of the link between spine and throat, since the specification
       sets budgets at the block's ports only.
     - sdc 22 of 22, constrained 19 of 19, slack 39 of 39 items; port registers within
       0.058 ns of their mean clock arrival (0.5 ns allowed)
     - PS
   * - slew, capacitance and fanout
     - Liberty's limits, fanout 8, clock slew at most 150 ps at the typical corner, a
       buffer at every port
     - electrical 19 of 19 items; worst slew 0.246 ns against 0.595 ns (an SRAM's
       A_MEN, slow), capacitance 5.7 fF against 64 fF, fanout 8, clock slew 61.5 ps,
       0 ports without a buffer
     - PS
   * - clock insertion and skew
     - 5.1 ns of insertion and 0.8 ns of skew over every flop and SRAM clock pin of the
       block, flat; each SRAM clock 0.5 to 0.6 ns ahead of its capture flops (slow)
     - flat 3.532 ns and 0.617 ns, the partitions' pins 2.915 to 3.532 ns; SRAM leads
       0.522 to 0.557 ns (CB); the partition alone 1.269 ns mean arrival and 0.128 ns
       skew (slow), clocks 10 of 10 items
     - OC, CB, PS
   * - crossings
     - every crossing has a listed scheme with its structure
     - crossings 3 of 3 items, ``core_rst_n`` released by the partition's own
       synchronizer
     - PS
   * - equivalence
     - final netlist proved equal to the synthesized netlist and to the RTL
     - equiv 6 of 6, rtl 7 of 7 items
     - PS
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
     - drc with the density deck, 3 of 3 items. FD: no fill spacing or density fault;
       Activ 36.00%, GatPoly 23.82%, Metal1 36.14%, Metal2 36.65%, Metal3 37.51%,
       Metal4 44.72%, Metal5 45.04%, TopMetal1 34.68%, TopMetal2 60.37%. The partitions
       in the top's GDS are the signed-off partition GDS: 0 of 56 layers differ (OC).
     - TS, FD, OC
   * - decap share
     - at least 5% of the standard-cell area
     - 5.48%, 46,409 um2 on 846,439 um2
     - OC
   * - spare groups and reach
     - about 1% of instances, tied off, outside scan, no flop farther than 150 um from
       one
     - 60 groups, 420 spare cells and 120 ties, 1.16% of 36,299 instances (fill and
       decap aside), farthest flop 147.54 um Manhattan (132.39 um straight), every input
       tied, the 60 spare flops' clocks tied, none on a chain
     - OC
   * - DRC
     - clean on the filled GDS, no waiver
     - drc 3 of 3 items, each partition taken as a hardened block that passed its own
       run (levels 1 of 1); FD leaves ``metal1_pin_Offgrid`` alone, 16,384 markers from
       the kit's SRAM cell, in the partitions
     - TS, FD
   * - LVS
     - clean on the filled GDS
     - lvs 10 of 10 items; 115,558 instances, 35,637 nets and 497 ports compared, 0
       faults at the partitions' edges
     - TS
   * - static IR drop
     - 1.3% at the workload power, the top's share; 2% for both levels summed at 1.25
       times the workload power
     - 0.469% (VDD) and 0.455% (VSS) at 140.8 mW, fed at the taps of y = 7.15, 20.15,
       1,794.25 and 1,807.25 um; 0.633% summed
     - TS, FT
   * - setup and hold per mode and corner
     - as for the partition
     - slack 45 of 45 items. Slow, typical and fast: func setup +0.114, +1.821 and
       +2.353 ns, hold +0.279, +0.139 and +0.050 ns; shift setup +1.204, +3.454 and
       +4.598 ns, hold +0.279, +0.139 and +0.050 ns. Flat, both levels: func setup
       +0.113 ns (slow) and +2.295 ns (fast), hold +0.103 ns (slow) and +0.013 ns
       (fast); shift setup +1.204 ns (slow) and +4.603 ns (fast), hold +0.103 ns (slow)
       and +0.013 ns (fast).
     - TS, FT
   * - port budgets
     - ``in_*`` 3.2 ns, ``load_*`` and ``drain_*`` 3.6 ns, ``call_*`` 3.2 ns,
       ``csr_*`` 9.0 ns in func, ``scan_*`` 10.0 ns in shift, counted from the mean
       clock arrival at the top's registers, with a ``sg13g2_buf_4`` driver and 20 fF
     - sdc 23 of 23, constrained 19 of 19, slack 45 of 45 items; clocks 16 of 16 items,
       the port registers within 0.115 ns (core_clk, 0.5 ns allowed) and 0.003 ns
       (reg_clk, 0.6 ns allowed) of their mean arrival
     - TS
   * - slew, capacitance and fanout
     - as for the partition
     - electrical 19 of 19 items; worst slew 1.967 ns against 2.507 ns (a clock gate's
       SCE, slow), capacitance 224.8 fF against 300 fF, fanout 8, clock slew 59.7 ps,
       0 ports without a buffer
     - TS
   * - clock insertion and skew
     - 5.1 ns of insertion and 0.8 ns of skew over every flop and SRAM clock pin of the
       block, flat
     - flat 3.532 ns and 0.617 ns, the top's registers 3.092 to 3.287 ns, 60 unclocked
       pins, all of them spare flops; the sign-off's own measure at the top's flops
       3.200 ns mean arrival and 0.216 ns of skew (slow). CB through the partitions'
       views: earliest 1.18 ns (fast), latest 3.53 ns (slow).
     - OC, TS, CB
   * - crossings
     - every crossing has a listed scheme with its structure
     - crossings 6 of 6 items: the register port's request, acknowledge and core-active
       synchronizers, its held data, both resets and the partitions' reset pins
     - TS
   * - equivalence
     - final netlist proved equal to the synthesized netlist and to the RTL
     - equiv 6 of 6, rtl 7 of 7 items
     - TS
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
     - every view written; the read-back fails at the slow corner on 12 port checks, by
       up to 35 ps against the sign-off and 86 ps against the flat reading of the
       views. The fast corner and the netlist, LEF, GDS and manifest checks pass.
     - VW

Not run
-------

* ``make signoff`` from a clean clone of ``637f83f`` or later, and a sign-off run with
  ``--release``, which alone plants the own checks' faults.
* The kit's DRC deck with its extra rules on the merged GDS, and LVS of the merged GDS
  with the partitions' contents. The top's sign-off runs both with the partitions as
  black boxes.
* Timing with the fill in the extraction. Both levels were extracted without it.
* Flat timing at the typical corner.
* A scan capture cycle or any test pattern. The shift simulation runs without delays.
* The four-state simulation of the partition alone, and of the block since the RTL
  freeze.
* The split of each rail's current among its six taps.
