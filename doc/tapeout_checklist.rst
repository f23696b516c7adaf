Tapeout checklist
=================

nazca-ppc is signed off at two levels: the partition ``ppc_partition`` and the top
``nazca_ppc`` with its four partitions. The tables hold each level to the
specification's tapeout items and sign-off targets. Each row gives the limit, the figure
measured and the run that gave it.

The rows describe release 1.1, commit ``2aee65c`` (Releases). Release 1.1 keeps the
RTL, the synthesized netlists and the partition's layout of release 1.0, built from
``0121975``. The top gets a fixed buffer beside every signal pin and its clock tree roots
beside the clock pins (specification, Pin buffers). Both levels passed their whole
sign-off on the layout of release 1.1. The partition passed on the sources of
``53d73d5`` (SIGNOFF PASS, 29 checks) and the top on the sources of ``059e54a``
(SIGNOFF PASS, 30 checks). The own checks, flat timing and the kit's full
deck were run on the build that both sign-offs took, and the summed IR drop and the
hand-off views were made from the two sign-offs.

Runs
----

=====  ==========================================================  =========  ==============================================
key    run                                                         commit     run record
=====  ==========================================================  =========  ==============================================
PS     partition sign-off, SIGNOFF PASS, 29 checks, ``--record``,  53d73d5    log excerpt ``runs/signoff_ppc_partition.txt``
       on the partition sources and layout of ``0121975``
TS     top sign-off, SIGNOFF PASS, 30 checks, ``--record``, on a   059e54a    Buffers at the top's pins; log excerpt
       layout built from the same sources                                     ``runs/signoff_nazca_ppc.txt``
OC     ``make top-clock-report``, ``scan-shift``,                  25aae47    Buffers at the top's pins, section Own checks
       ``check-final``, ``check-top-floorplan``,                              of the build
       ``partition-xor``, ``equiv-units`` and
       ``partition-view-check`` on the build that PS and TS took,
       which has the layout of TS
FT     ``make flat-timing`` on the sign-off parasitics of PS and   25aae47    same
       TS
IR     ``make ir-total`` on the reports of TS and PS               25aae47    same
FD     the kit's full deck without its extra rules on the merged,  25aae47    same
       filled top GDS of that build (50 min 19 s)
VW     ``make views`` and ``make -j3 views-check`` on that build,  25aae47    Buffers at the top's pins, section Before and
       from TS and PS                                                         after; Hand-off views and their read-back
EQ     ``make equiv-units`` on the synthesized netlists of         de7e386    Equivalence of the synthesized netlists
       release 1.0, which release 1.1 keeps
PV     ``make partition-view-check`` on the build that PS and TS   25aae47    Partition timing views against the partition
       took (3 min 11 s)                                                      netlist
P0     partition sign-off of release 1.0, SIGNOFF PASS, 29         0121975    Fixes from the review of the closure changes
       checks, on the same partition layout, with the figures
       of the kit's density deck on its GDS
O0     own checks of release 1.0's build, partition level, on the  0121975    Fixes from the review of the closure changes
       same partition layout
T0     top sign-off of release 1.0, SIGNOFF PASS, 30 checks,       0150563    Fixes from the review of the closure changes
       cited for figures of the unchanged RTL and outline
CB     the partition flow's log of release 1.0's build             0121975    ``build/partition/9_final.log``
XC     ``make xcheck``, the four-state simulation of the block     f690ffa    Top placement timing
MR     bench and mutants alone on the sources with the 27-bit      after      Mutant survivors of the partition;
       scan ports, second round                                    6b9fb92    Tests for the mutant survivors
RC     ``make signoff`` and ``make views`` in a clean clone, with  2aee65c    make signoff from a clean clone, section
       both sign-offs and every own check of ``make signoff``                 Release 1.1
RL     ``signoff run --release`` of both levels in that clone      2aee65c    same
=====  ==========================================================  =========  ==============================================

PS read the partition sources and layout that P0 read and recorded the same figures
(setup +0.530 ns, hold +0.074 ns at the fast corner, 25.66 mW, 0.044% IR drop, 16,369
synthesized cells, 1.3986e6 um2 of die). Rows that name P0, O0 or CB give figures of
release 1.0's build of that partition layout, which PS passed again. RC rebuilt the same
GDS files and views and passed both sign-offs (30 and 31 checks) and every own check,
and RL passed with 31 and 32 checks, every planted fault caught (1 and 8), so every row
below holds for release 1.1.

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
     - 1,398,565 um2 (1,978.56 x 706.86 um), goals 1 of 1 items (P0); 1.3986e6 um2
       recorded again (PS)
     - P0, PS
   * - antenna
     - zero violations
     - 0 (antenna, 1 of 1 items)
     - P0, PS
   * - fill and density on the final GDS
     - every density rule of the kit's deck on the filled GDS: 35% global on Activ and
       Metal1 to Metal5, 25% on TopMetal1 and TopMetal2, and the minimums in any
       800 x 800 um window
     - drc with the density deck, 3 of 3 items. The density deck's figures in P0:
       Activ 35.21%, GatPoly 24.31%, Metal1 35.89%, Metal2 35.52%, Metal3 37.93%,
       Metal4 43.83%, Metal5 46.42%, TopMetal1 37.95%, TopMetal2 27.82%.
     - P0, PS
   * - decap share
     - at least 5% of the standard-cell area
     - 5.50% (OC), 21,764 um2 on 395,670 um2 (O0)
     - OC, O0
   * - spare groups and reach
     - about 1% of instances, tied off, outside scan, no flop farther than 150 um from
       one
     - every flop within 139.08 um Manhattan of a spare cell of each of the 5 kinds
       (OC). In O0, 62 groups, 310 spare cells and 124 ties, 1.44% of 21,460 instances
       (fill and decap aside), the farthest flop from a ``sg13g2_nor2_2`` (110.22 um
       straight from a spare flop), every input tied, the 62 spare flops clocked by the
       tree and none on a chain.
     - OC, O0
   * - port register band behind the throat
     - at most 65% local density
     - 62.6% (OC), 1,374 cells (O0)
     - OC, O0
   * - DRC
     - clean on the filled GDS, no waiver
     - drc 3 of 3 items
     - P0, PS
   * - LVS
     - clean on the filled GDS
     - lvs 10 of 10 items; 71,192 instances, 21,718 nets and 442 ports compared
     - P0, PS
   * - static IR drop
     - 0.3% at the workload power, the partition's share of 2% at 1.25 times it
     - 0.044% (VDD) at 25.66 mW (PS), 0.030% (VSS, P0)
     - PS, P0
   * - setup and hold per mode and corner
     - not negative in func and shift at the slow (maximum RC), typical and fast
       (minimum RC) corners, with 5% OCV and 0.2 ns of setup and 0.05 ns of hold
       uncertainty
     - PS: setup +0.530 ns (slow), hold +0.074 ns (fast). P0, slack 39 of 39 items.
       Slow, typical and fast: func setup +0.530, +3.001 and +3.754 ns, hold +0.220,
       +0.136 and +0.074 ns; shift setup +0.918, +2.088 and +2.753 ns, hold +0.220,
       +0.136 and +0.074 ns.
     - PS, P0
   * - port budgets
     - 2.5 ns each side of every link port and 10 ns for scan in shift. This is the
       project's split of the link between spine and throat, since the specification
       sets budgets at the block's ports only.
     - sdc 22 of 22, constrained 19 of 19, slack 39 of 39 items; port registers within
       0.073 ns of their mean clock arrival (0.5 ns allowed)
     - P0, PS
   * - slew, capacitance and fanout
     - Liberty's limits, fanout 8, clock slew at most 150 ps at the typical corner, a
       buffer at every port
     - electrical 19 of 19 items; worst slew 0.255 ns against 0.595 ns (an SRAM's
       A_MEN, slow), capacitance 5.7 fF against 64 fF, fanout 8, clock slew 53.4 ps,
       0 ports without a buffer
     - P0, PS
   * - clock insertion and skew
     - 5.1 ns of insertion and 0.8 ns of skew over every flop and SRAM clock pin of the
       block, flat; each SRAM clock 0.5 to 0.6 ns ahead of its capture flops (slow)
     - flat 3.749 ns and 0.719 ns, the partitions' pins 3.031 to 3.749 ns (OC); SRAM
       leads 0.550 to 0.574 ns (CB); the partition alone 1.371 ns mean arrival and
       0.134 ns skew (slow), clocks 10 of 10 items (P0)
     - OC, CB, P0
   * - crossings
     - every crossing has a listed scheme with its structure
     - crossings 3 of 3 items, ``core_rst_n`` released by the partition's own
       synchronizer
     - P0, PS
   * - equivalence
     - final netlist proved equal to the synthesized netlist, and that to the RTL
     - equiv 6 of 6 items, a full proof of the routed netlist against the synthesized
       one. rtl 7 of 7 items, not a full proof: 409 of 11,522 compare points (registers
       of ``u_crosstalk``, ``u_phasing`` and ``u_basecall``) rest on 64 random runs of
       20,000 cycles. ``make equiv-units`` proves the same synthesized netlist equal to
       the RTL at all 203 outputs and 1,128 SRAM pins, from reset with ``scan_en`` at 0
       and registers not paired (run record "Equivalence of the synthesized netlists").
     - PS, EQ
   * - timing views against the netlist
     - in the slow and fast views, no port's slack more than 25 ps above the netlist's
       with the sign-off's parasitics, over the slews and loads that the top presents
     - passes; the most optimistic view minus netlist is +12.4 ps (slow setup) and
       +19.6 ps (slow hold)
     - PV
   * - scan chains and shift
     - four chains, each in one clock domain, none ending on a synchronizer's first
       stage, shifted at 25 MHz
     - 4 of 4 chains traced and shifted (1,362 shift cycles), longest 850 flops (OC);
       shift mode inside the slack items (PS)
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
     - P0, MR

Top
---

.. list-table::
   :header-rows: 1
   :widths: 15 30 40 15

   * - item
     - limit
     - measured
     - run
   * - pin buffers
     - every signal input drives one ``sg13g2_buf_4`` and nothing else, and every
       output is driven by one, placed and fixed
     - 269 inputs and 224 outputs on their buffers, ``make check-final`` 0 faults (OC);
       every signal pin on one ``sg13g2_buf_4`` in the views' pin check (VW)
     - OC, VW
   * - pin to its buffer
     - at most 25 um, centre to centre, Manhattan
     - farthest 20.97 um; ``make check-top-floorplan`` 0 faults on the placed top
     - OC
   * - routed wire from a pin to its buffer
     - at most 40 um
     - longest 22.74 um
     - OC
   * - input pin capacitance
     - at most 10 fF at the slow corner, in the Liberty view
     - largest signal input 8.25 fF (``csr_wdata[30]``)
     - VW
   * - clock pins
     - each drives only its root ``sg13g2_buf_16``, within 25 um
     - ``clock_root_core_clk`` and ``clock_root_reg_clk`` each 1.77 um from their pins;
       ``core_clk`` loads 16.90 fF and ``reg_clk`` 17.70 fF at the slow corner
     - OC, VW
   * - die area and bench goals
     - the outline at RTL freeze, at most 7,507,000 um2; at least 1,000 clusters per
       1,000 cycles; a call at most 24 cycles after its intensity
     - 7,506,391 um2 (4,137.12 x 1,814.40 um), 1,000 clusters, 23 cycles, goals 3 of 3
       items (T0); TS passes its goals on the same outline and RTL
     - T0, TS
   * - antenna
     - zero violations
     - 0
     - TS
   * - fill and density on the final GDS
     - as for the partition, on the filled top GDS with its partitions
     - TS: drc with the density deck passes. FD: no fill spacing or density fault;
       Activ 35.99%, GatPoly 23.79%, Metal1 36.14%, Metal2 36.67%, Metal3 37.62%,
       Metal4 44.84%, Metal5 44.83%, TopMetal1 34.70%, TopMetal2 56.41%. The partitions
       in the top's GDS are the signed-off partition GDS: 0 of 56 layers differ (OC).
     - TS, FD, OC
   * - decap share
     - at least 5% of the standard-cell area
     - 5.43%, 46,588 um2 on 857,496 um2
     - OC
   * - spare groups and reach
     - about 1% of instances, tied off, outside scan, no flop farther than 150 um from
       one
     - 60 groups, 1.12% of 37,479 instances; every flop within 147.90 um of a spare cell
       of every kind; the 60 spare flops' clocks tied, so the clock report finds them
       unclocked; ``make check-final`` 0 faults
     - OC
   * - supply taps
     - VDD and VSS each from six taps on TopMetal2, three on the north edge and three on
       the south
     - six a rail, over the west, centre and east trunks on each edge, each tap pin
       20 um wide and reaching the die edge (``build/top/power_taps.txt``);
       ``make check-top-floorplan`` 0 faults
     - OC
   * - top wires over the partitions
     - top signals cross a partition only on TopMetal1 and keep out of its TopMetal1
       band; the project's check allows 1.0 um inside a partition
     - TOP WIRES passes in ``make check-final``
     - OC
   * - DRC
     - clean on the filled GDS, no waiver
     - TS: DRC 0, each partition taken as a hardened block that passed its own run. FD
       leaves ``metal1_pin_Offgrid`` alone, 16,384 markers from the kit's SRAM cell, in
       the partitions.
     - TS, FD
   * - LVS
     - clean on the filled GDS
     - TS: LVS clean, with the partitions as black boxes
     - TS
   * - static IR drop
     - 1.3% at the workload power, the top's share; 2% for both levels summed at 1.25
       times the workload power
     - 0.500% (VDD, 6.00 mV) and 0.451% (VSS, 5.41 mV) at 141.69 mW, fed at the strap
       centres of the twelve taps (``build/top/power_taps.txt``). Both levels summed:
       0.544% at the workload and 0.680% at 1.25 times it.
     - TS, IR
   * - setup and hold per mode and corner
     - as for the partition
     - Slow, typical and fast: func setup +0.166, +1.657 and +2.251 ns, hold +0.289,
       +0.194 and +0.101 ns; shift setup +1.034 ns (slow), hold +0.101 ns (fast).
       Flat, both levels: func setup +0.167 ns (slow) and +2.203 ns (fast), hold
       +0.188 ns (slow) and +0.014 ns (fast, the output ``call_data[30]`` against its
       reference register's flat arrival); shift setup +1.033 ns (slow) and +4.549 ns
       (fast), hold +0.188 ns (slow) and +0.014 ns (fast), FLAT TIMING PASS in all
       four sessions.
     - TS, FT
   * - port budgets
     - ``in_*`` 3.2 ns, ``load_*`` and ``drain_*`` 3.6 ns, ``call_*`` 3.2 ns,
       ``csr_*`` 9.0 ns in func, ``scan_*`` 10.0 ns in shift, counted from the mean
       clock arrival at the top's registers, with a ``sg13g2_buf_4`` driver and 20 fF
     - the core_clk port registers within 0.123 ns of their mean arrival (0.5 ns
       allowed), the reg_clk ones within 0.0066 ns (0.6 ns allowed)
     - TS
   * - slew, capacitance and fanout
     - as for the partition
     - TS passes the electrical items; clock slew 55.5 ps. Every port has its pin
       buffer (rows above).
     - TS, OC
   * - clock insertion and skew
     - 5.1 ns of insertion and 0.8 ns of skew over every flop and SRAM clock pin of the
       block, flat
     - flat 3.749 ns and 0.719 ns over 22,529 register clock pins, the top's registers
       3.331 to 3.596 ns, 60 unclocked pins, all of them the top's spare flops; the
       sign-off's own measure at the top's flops 3.363 ns mean arrival and 0.263 ns of
       skew (slow, TS)
     - OC, TS
   * - crossings
     - every crossing has a listed scheme with its structure
     - crossings 6 of 6 items (T0), the register port's request, acknowledge and
       core-active synchronizers, its held data, both resets and the partitions' reset
       pins; TS passes them on the same RTL
     - T0, TS
   * - equivalence
     - final netlist proved equal to the synthesized netlist, and that to the RTL
     - equiv 6 of 6 items, a full proof of the routed netlist against the synthesized
       one. rtl 7 of 7 items, not a full proof: 63 of 27,538 compare points (the
       ``u_estimator`` product registers; 64 in release 1.0) rest on 64 random runs of
       20,000 cycles.
       ``make equiv-units`` proves the same synthesized netlist equal to the RTL at all
       197 outputs and 932 partition pins, from reset with ``scan_en`` at 0 and
       registers not paired (run record "Equivalence of the synthesized netlists").
     - TS, EQ
   * - scan chains and shift
     - each chain in one clock domain, none ending on a synchronizer's first stage,
       shifted at 25 MHz
     - 27 of 27 chains traced and shifted (1,380 shift cycles), the longest 868 flops
       against the partition's 850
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
     - T0, MR
   * - hand-off views
     - every view written from the signed-off databases and read back, the Liberty
       models' port slacks within 25 ps of the sign-off's at the slow and fast corners
     - every view and the manifest written from TS and PS in 33 s, each file held to
       their digests. The read-back passes (VIEWS READBACK PASS, 2 min 24 s). Its
       largest difference from the sign-off's port slacks is 8.6 ps
       (``drain_data[118]``, slow setup), and the fast corner lies within 3.2 ps. Flat
       timing of the views equals the sign-off's setup at the slow and fast corners
       (+0.1661 and +2.2511 ns), with hold +0.2439 ns (slow) and +0.0831 ns (fast). The
       LEF and GDS agree on the outline and 497 pins (507 shapes).
     - VW
   * - views' pin check
     - every LEF pin held to its buffer in the netlist (one buffer pin on the net, the
       buffer's gate or diffusion area in the LEF, a stub within 40 um), and every
       signal input of the slow Liberty view within 10 fF
     - 271 inputs and 224 outputs, every signal pin on one ``sg13g2_buf_4`` and each
       clock pin on its ``sg13g2_buf_16``, every gate and diffusion area the buffer's,
       every stub within 40 um, every signal input within the bound
     - VW

Not run
-------

* The kit's DRC deck with its extra rules on the merged GDS, and LVS of the merged GDS
  with the partitions' contents. The top's sign-off runs both with the partitions as
  black boxes.
* Timing with the fill in the extraction. Both levels were extracted without it.
* Flat timing at the typical corner.
* The partition view check at the typical corner and in shift mode.
* A scan capture cycle or any test pattern. The shift simulation runs without delays.
* The four-state simulation of the partition alone, and of the block since the RTL
  freeze.
* The split of each rail's current among its six taps.
