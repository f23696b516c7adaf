Tapeout checklist
=================

nazca-ppc is signed off at two levels: the partition ``ppc_partition`` and the top
``nazca_ppc`` with its four partitions. The tables hold each level to the
specification's tapeout items and sign-off targets. Each row gives the limit, the figure
measured and the run that gave it.

The rows describe release 1.2, the build of commit ``b0950e2``, whose runs are recorded
in ``63e0c13`` (Releases). Release 1.2 gives quality 0 to a call of intensity 0
(specification, Release 1.2). It is a metal-only ECO of release 1.1 (``2aee65c``),
whose base layers are taped out. The build first rebuilds release 1.1 and holds both of
its GDS files to their released digests. The ECO stage then wires nine spare gates of
the final 1.1 partition database into the call word's quality. No cell is added,
removed, moved or resized, and no layer below Metal1 differs from 1.1. The top's layout
is not run again: the 1.2 top is the final 1.1 top with the ECO partition's GDS in its
four instances.

The partition passed its 1.2 sign-off (SIGNOFF PASS, 30 checks, ``--record``,
``[frozen]``). The top's 1.2 sign-off passed 29 checks and ends SIGNOFF OPEN. Its frozen
check refuses a start that equals the final layout byte for byte, which the 1.2 top's
DEF is by design, so that check and the goals that read its figures stand as ``tool:``
rows in the pending list. ``make eco-top-frozen`` and ``make eco-xor`` stand in for
them. Until that item is settled, release 1.2 is not signed off for hand-off by the
sign-off command's verdict, and release 1.1 stays signed off.

Runs
----

=====  ==========================================================  =========  ==============================================
key    run                                                         commit     run record
=====  ==========================================================  =========  ==============================================
EC     ``make eco-base``, then the ECO stage                       b0950e2    Release 1.2: metal-only ECO of the partition,
       (eco/partition_eco.tcl) on the final 1.1 partition                     sections Released base, Spares used and
       database, log ``build/eco/partition/eco.log``                          Routing
PE     partition ECO sign-off, SIGNOFF PASS, 30 checks,            b0950e2    log excerpt ``runs/signoff_ppc_partition_eco.txt``
       ``--record``, ``[frozen]`` on the 1.1 final DEF
TE     top ECO sign-off, SIGNOFF OPEN, 29 checks pass,             b0950e2    log excerpt ``runs/signoff_nazca_ppc_eco.txt``;
       ``--record``; frozen and its goals open on ``tool:``                   the pending list
       rows, ``make eco-top-frozen`` and ``make eco-xor`` stand
       in
OE     own checks of 1.2 on the ECO databases and the reports of   b0950e2    Release 1.2: metal-only ECO of the partition
       PE and TE: ``make check-final-eco``, ``scan-shift-eco``,
       ``flat-timing-eco``, ``top-clock-report-eco``,
       ``ir-total-eco``, ``partition-xor-eco``, ``eco-xor``,
       ``eco-top-frozen``, ``equiv-units-eco``,
       ``eco-equiv-old``, ``eco-bench-old-check`` and
       ``partition-view-check-eco``
VE     ``make views`` and ``make -j3 views-check`` from PE and     b0950e2    same
       TE, VIEWS READBACK PASS
MD     ``make merged-drc``, the kit's full deck with its extra     b0950e2    Merged top: the kit's full deck and LVS
       rules on the merged, filled top GDS of 1.2
ML     ``make merged-lvs``, LVS of the merged, filled top GDS of   b0950e2    same
       1.2 with the partitions' contents
SA     ``make strict-antenna`` and                                 a7bd96f    Strict antenna check of release 1.2
       ``strict-antenna-fault``: the kit's antenna deck made
       stricter, on both levels' filled GDS of the 1.2 build
       (digests ``da5880d9...``, ``6347735d...``)
RE     ``make signoff`` and ``make views`` in a clean clone of     1212a8f    make signoff from a clean clone, section
       ``63e0c13``, brought to ``1212a8f``                                    Release 1.2
LE     ``signoff run --release`` of both levels in that clone      1212a8f    same
TS     top sign-off of release 1.1, SIGNOFF PASS, 30 checks,       059e54a    Buffers at the top's pins; log excerpt
       ``--record``, on the top layout that 1.2 keeps                         ``runs/signoff_nazca_ppc.txt``
OC     own checks of release 1.1's build, of which rows cite       25aae47    Buffers at the top's pins, section Own checks
       ``make check-top-floorplan`` and the supply taps of the
       top layout that 1.2 keeps
FD     the kit's full deck without its extra rules on the merged,  25aae47    same
       filled top GDS of release 1.1 (50 min 19 s)
VW     ``make views`` and ``make -j3 views-check`` of release      25aae47    Buffers at the top's pins, section Before and
       1.1, for the pin data of the top layout that 1.2 keeps                 after; Hand-off views and their read-back
P0     partition sign-off of release 1.0, SIGNOFF PASS, 29         0121975    Fixes from the review of the closure changes
       checks, on the partition layout that 1.1 kept, with the
       figures of the kit's density deck on its GDS
CB     the partition flow's log of release 1.0's build             0121975    ``build/partition/9_final.log``
XC     ``make xcheck``, the four-state simulation of the block     f690ffa    Top placement timing
MR     bench and mutants alone on the sources with the 27-bit      after      Mutant survivors of the partition;
       scan ports, second round                                    6b9fb92    Tests for the mutant survivors
RC     ``make signoff`` and ``make views`` in a clean clone, with  2aee65c    make signoff from a clean clone, section
       both sign-offs and every own check of ``make signoff``                 Release 1.1
RL     ``signoff run --release`` of both levels in that clone      2aee65c    same
=====  ==========================================================  =========  ==============================================

EC to LE are the runs of release 1.2. The keys of releases 1.1 and 1.0 stay where a
row rests on a figure that no 1.2 run measured again. ``make eco-top-frozen`` found the
1.2 top's DEF, netlist and parasitics equal to those of 1.1, the layout that TS passed,
so the top's floorplan check, supply taps and pin data are still those of OC and VW.
FD gives the full deck's figures on the merged 1.1 GDS until MD has ended. The
partition's clock tree is unchanged (PE, ``[frozen]``), so the SRAM clock leads of CB
hold. P0's density figures were taken on the partition GDS that 1.1 kept, and the ECO
changed only metal, via and metal fill layers of it. RC and RL rebuilt release 1.1 from
a clean clone, the base that ``make eco-base`` checks.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 15 30 40 15

   * - item
     - limit
     - measured
     - run
   * - released base
     - both GDS files of release 1.1, rebuilt from their sources, equal the released
       ones before the ECO runs
     - the partition and top GDS equal their SHA-256 in eco/release_1_1.sha256 (ECO BASE
       PASS); with one byte of the partition GDS inverted in a copy the check stops the
       ECO (ECO BASE FAIL)
     - EC
   * - cells and wires against release 1.1
     - no cell added, removed, moved or resized; base layers, pins, pin order, outline
       and clock tree as in 1.1; the rerouted nets stated (27)
     - frozen 5 of 5 items, 0 changes each. Goals: 0 cells added, removed, moved and
       resized, 27 nets rerouted (at most 27). The ECO stage rewired 24 nets with 0
       markers, and the router moved three neighbours beside them.
     - PE, EC
   * - layers against release 1.1
     - no layer below Metal1 differs from the filled 1.1 GDS
     - 14 of 50 layers differ, all of them metal, via or metal fill, none below Metal1
       or outside the allowed cells (ECO XOR PASS)
     - OE
   * - die area
     - the outline at RTL freeze, at most 1,399,000 um2
     - 1,398,565 um2 (1,978.56 x 706.86 um), goals 6 of 6 items
     - PE
   * - antenna
     - zero violations
     - 0 (antenna, 1 of 1 items); 0 nets over the antenna ratio after the ECO's routing;
       strict deck (each metal counted until a diode joins it): 0 markers in 31 rules
     - PE, EC, SA
   * - fill and density on the final GDS
     - every density rule of the kit's deck on the filled GDS: 35% global on Activ and
       Metal1 to Metal5, 25% on TopMetal1 and TopMetal2, and the minimums in any
       800 x 800 um window
     - drc with the density deck, 3 of 3 items (PE). The density deck's figures on the
       GDS that 1.1 kept: Activ 35.21%, GatPoly 24.31%, Metal1 35.89%, Metal2 35.52%,
       Metal3 37.93%, Metal4 43.83%, Metal5 46.42%, TopMetal1 37.95%, TopMetal2 27.82%
       (P0). Activ and GatPoly are unchanged in 1.2 (layers row). The metal figures of
       1.2 were not reported apart.
     - PE, P0
   * - decap share
     - at least 5% of the standard-cell area
     - 5.50%, 21,764 um2 on 395,670 um2
     - OE
   * - spare groups and reach
     - about 1% of instances, tied off, outside scan, no flop farther than 150 um from
       an unused spare of each kind
     - after the ECO, every flop within 145.86 um Manhattan of an unused spare cell of
       each of the 5 kinds, the farthest from a ``sg13g2_nand2_2`` (139.08 um in 1.1).
       The 9 spare cells in use are not counted. 62 groups with an unused flop, 301
       unused spare cells and 124 ties, 1.40% of 21,460 instances (fill and decap
       aside), every input tied, the 62 spare flops clocked by the tree and none on a
       chain (OE). The ECO stage took groups 39, 29 and 28 and refused five nearer
       groups, each of which would have left a flop beyond 150 um (EC).
     - OE, EC
   * - port register band behind the throat
     - at most 65% local density
     - 62.6%, 1,374 cells
     - OE
   * - DRC
     - clean on the filled GDS, no waiver
     - drc 3 of 3 items
     - PE
   * - LVS
     - clean on the filled GDS
     - lvs 10 of 10 items; 71,192 instances, 21,718 nets and 442 ports compared
     - PE
   * - static IR drop
     - 0.3% at the workload power, the partition's share of 2% at 1.25 times it
     - 0.044% (VDD, 0.527 mV) and 0.030% (VSS) at 25.66 mW
     - PE
   * - setup and hold per mode and corner
     - not negative in func and shift at the slow (maximum RC), typical and fast
       (minimum RC) corners, with 5% OCV and 0.2 ns of setup and 0.05 ns of hold
       uncertainty
     - slack 39 of 39 items. Slow, typical and fast: func setup +0.530, +3.002 and
       +3.757 ns, hold +0.221, +0.136 and +0.074 ns; shift setup +0.918, +2.088 and
       +2.753 ns, hold +0.221, +0.136 and +0.074 ns. Into the six quality bits of the
       call word, which the ECO drives, the worst paths are +1.387 ns setup (func,
       slow) and +0.263 ns hold (func, fast) (run record of EC, section New paths).
     - PE
   * - port budgets
     - 2.5 ns each side of every link port and 10 ns for scan in shift. This is the
       project's split of the link between spine and throat, since the specification
       sets budgets at the block's ports only.
     - sdc 22 of 22, constrained 19 of 19, slack 39 of 39 items; port registers within
       0.073 ns of their mean clock arrival (0.5 ns allowed)
     - PE
   * - slew, capacitance and fanout
     - Liberty's limits, fanout 8, clock slew at most 150 ps at the typical corner, a
       buffer at every port
     - electrical 19 of 19 items; worst slew 0.255 ns against 0.595 ns (an SRAM's
       A_MEN, slow), capacitance 5.7 fF against 64 fF, fanout 8, clock slew 53.4 ps,
       0 ports without a buffer
     - PE
   * - clock insertion and skew
     - 5.1 ns of insertion and 0.8 ns of skew over every flop and SRAM clock pin of the
       block, flat; each SRAM clock 0.5 to 0.6 ns ahead of its capture flops (slow)
     - flat 3.750 ns and 0.719 ns, the partitions' pins 3.031 to 3.750 ns (OE); SRAM
       leads 0.550 to 0.574 ns on the clock tree that 1.2 keeps (CB); the partition
       alone 1.372 ns mean arrival and 0.133 ns skew (slow), clocks 10 of 10 items (PE)
     - OE, CB, PE
   * - crossings
     - every crossing has a listed scheme with its structure
     - crossings 3 of 3 items, ``core_rst_n`` released by the partition's own
       synchronizer
     - PE
   * - equivalence
     - final netlist proved equal to the synthesized netlist, and that to the RTL; the
       routed ECO netlist equal to the 1.2 RTL and different from the 1.1 RTL
     - equiv 6 of 6 items, the routed ECO netlist against a fresh synthesis of the
       patched RTL (16,387 cells): 203 of 203 outputs, 3,397 registers and 1,128 SRAM
       inputs proved. rtl 7 of 7 items, not a full proof: 411 of 11,522 compare points
       rest on 64 random runs of 20,000 cycles (PE). ``make equiv-units-eco`` proves the
       fresh synthesis and the routed ECO netlist equal to the patched RTL, from reset
       with ``scan_en`` at 0 and registers not paired. ``make eco-equiv-old`` proves
       the routed ECO netlist different from the 1.1 RTL at ``call_data[10]`` (OE).
     - PE, OE
   * - new bench cases on release 1.1
     - the 1.2 bench fails on the 1.1 RTL and passes on the 1.2 RTL and netlists
     - 135 call errors on the 1.1 RTL (BENCH FAIL); bench 15 of 15 and gatesim 24 of
       24 items pass on the patched RTL, the fresh synthesis and the routed netlist
     - OE, PE
   * - timing views against the netlist
     - in the slow and fast views, no port's slack more than 25 ps above the netlist's
       with the sign-off's parasitics, over the slews and loads that the top presents
     - passes; the most optimistic view minus netlist is +12.7 ps (slow setup) and
       +19.4 ps (slow hold)
     - OE
   * - scan chains and shift
     - four chains, each in one clock domain, none ending on a synchronizer's first
       stage, shifted at 25 MHz
     - 4 of 4 chains traced and shifted in the routed ECO netlist (1,362 shift cycles),
       longest 850 flops (OE); shift mode inside the slack items (PE)
     - OE, PE
   * - four-state after reset
     - no control output unknown after reset
     - not run on the partition alone, nor on the 1.2 RTL; the block's check holds the
       four partitions
     - XC
   * - coverage and mutants
     - 90% of lines and branches; 85% of 30 mutants over all modules and 70% of 20 in
       control logic
     - 100% of lines, 96.2% of branches, the new quality branch covered on both arms;
       mutants 28 of 30 (93%) and 18 of 20 (90%). The four survivors (5, 9, 95 and
       103) are those of MR, answered by argument there.
     - PE, MR
   * - clean clone and release run
     - ``make signoff`` rebuilds and signs off from a clean clone, and
       ``signoff run --release`` passes
     - RE: ``make signoff`` rebuilt 1.1 with the released digests and passed every own
       check; partition SIGNOFF PASS, top SIGNOFF OPEN on the ``tool:`` rows. LE:
       partition SIGNOFF PASS, 32 checks, 3 of 3 faults caught; top 31 checks pass and 8 of 8 faults are caught (``1212a8f``),
       SIGNOFF FAIL only on the frozen check and its goals (``tool:`` rows)
     - RE, LE

Top
---

.. list-table::
   :header-rows: 1
   :widths: 15 30 40 15

   * - item
     - limit
     - measured
     - run
   * - layout against release 1.1
     - netlist, placement and wires as in 1.1; no cell added, removed, moved or
       resized; 0 nets rerouted
     - frozen open in TE (0 of 1 items, "frozen.start is the final layout itself"), and
       goals 3 of 8 items, since the five ECO goals read figures of that check; both
       stand as ``tool:`` rows in the pending list. ``make eco-top-frozen`` in their
       place: the 1.2 top's DEF, netlist and parasitics equal release 1.1's byte for
       byte (OE), which is the layout that TS passed.
     - TE, OE, TS
   * - layers against release 1.1
     - no layer below Metal1 differs from the filled 1.1 GDS, and changes lie only
       inside the partitions
     - 14 of 56 layers differ, all of them metal, via or metal fill, none below Metal1
       and none outside the 4 instances of ``ppc_partition`` (ECO XOR PASS)
     - OE
   * - pin buffers
     - every signal input drives one ``sg13g2_buf_4`` and nothing else, and every
       output is driven by one, placed and fixed
     - 269 inputs and 224 outputs on their buffers, ``make check-final-eco`` 0 faults
       (OE); the views' pin check passes in the read-back (VE)
     - OE, VE
   * - pin to its buffer
     - at most 25 um, centre to centre, Manhattan
     - farthest 20.97 um (OE); ``make check-top-floorplan`` 0 faults on the placed top
       (OC)
     - OE, OC
   * - routed wire from a pin to its buffer
     - at most 40 um
     - longest 22.74 um (``drain_data[48]``)
     - OE
   * - input pin capacitance
     - at most 10 fF at the slow corner, in the Liberty view
     - largest signal input 8.25 fF (``csr_wdata[30]``) in the views of 1.1 (VW); the
       1.2 views pass the bound in the read-back (VE)
     - VW, VE
   * - clock pins
     - each drives only its root ``sg13g2_buf_16``, within 25 um
     - ``clock_root_core_clk`` and ``clock_root_reg_clk`` each 1.77 um from their pins
       (OE); ``core_clk`` loads 16.90 fF and ``reg_clk`` 17.70 fF at the slow corner
       (VW)
     - OE, VW
   * - die area and bench goals
     - the outline at RTL freeze, at most 7,507,000 um2; at least 1,000 clusters per
       1,000 cycles; a call at most 24 cycles after its intensity
     - 7,506,391 um2 (4,137.12 x 1,814.40 um), 1,000 clusters, 23 cycles; these three
       goal items pass
     - TE
   * - antenna
     - zero violations
     - 0; strict deck on the merged, filled top GDS with the partitions' contents: 0
       markers in 31 rules
     - TE, SA
   * - fill and density on the final GDS
     - as for the partition, on the filled top GDS with its partitions
     - TE: drc with the density deck passes. FD, on the merged 1.1 GDS: no fill spacing
       or density fault; Activ 35.99%, GatPoly 23.79%, Metal1 36.14%, Metal2 36.67%,
       Metal3 37.62%, Metal4 44.84%, Metal5 44.83%, TopMetal1 34.70%, TopMetal2 56.41%.
       The partitions in the top's GDS are the signed-off ECO partition GDS: 0 of 56
       layers differ (OE).
     - TE, FD, OE
   * - decap share
     - at least 5% of the standard-cell area
     - 5.43%, 46,588 um2 on 857,745 um2
     - OE
   * - spare groups and reach
     - about 1% of instances, tied off, outside scan, no flop farther than 150 um from
       one
     - 0 spare cells in use. 60 groups, 420 unused spare cells and 120 ties, 1.12% of
       37,523 instances; every flop within 147.90 um of a spare cell of each of the 7
       kinds; the 60 spare flops' clocks tied, so the clock report finds them
       unclocked; ``make check-final-eco`` 0 faults
     - OE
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
     - TOP WIRES passes, deepest 0.52 um inside a partition
     - OE
   * - DRC
     - clean on the filled GDS, no waiver
     - TE: drc 3 of 3 items, each partition taken as a hardened block that passed its
       own run (PE). FD, on the merged 1.1 GDS, leaves ``metal1_pin_Offgrid`` alone,
       16,384 markers from the kit's SRAM cell, in the partitions.
     - TE, FD
   * - DRC of the merged top with the extra rules
     - the kit's full deck with its extra rules, clean on the merged, filled GDS
     - 39 of 39 decks; 16,384 ``metal1_pin_Offgrid``, all in the kit's SRAM cell
       ``RM_IHPSG13_1P_BLDRV``, 0 others; stands in signoff/pending (MD)
     - MD
   * - LVS
     - clean on the filled GDS
     - TE: lvs 10 of 10 items; 116,644 instances, 36,859 nets and 497 ports compared,
       with the partitions as black boxes
     - TE
   * - LVS of the merged top with the partitions' contents
     - clean on the merged, filled GDS
     - netlists match, 1,509,066 devices and 134,301 instances each side, the SRAMs
       compared at their pins (ML)
     - ML
   * - static IR drop
     - 1.3% at the workload power, the top's share; 2% for both levels summed at 1.25
       times the workload power
     - 0.500% (VDD, 6.00 mV) and 0.451% (VSS, 5.41 mV) at 141.7 mW (TE). Both levels
       summed: 0.544% at the workload and 0.680% at 1.25 times it (OE).
     - TE, OE
   * - setup and hold per mode and corner
     - as for the partition
     - slack 45 of 45 items. Slow, typical and fast: func setup +0.166, +1.657 and
       +2.251 ns, hold +0.289, +0.194 and +0.101 ns; shift setup +1.034, +3.357 and
       +4.543 ns, hold +0.289, +0.194 and +0.101 ns (TE). Flat, both levels: func setup
       +0.167 ns (slow) and +2.203 ns (fast), hold +0.188 ns (slow) and +0.043 ns
       (fast, the output ``call_data[30]``; +0.014 ns in 1.1 on the same path, whose
       arrival and required times are unchanged: only the timer's reconvergence credit
       differs, run record "Release 1.2"); shift setup +1.033 ns
       (slow) and +4.549 ns (fast), hold +0.188 ns (slow) and +0.043 ns (fast), FLAT
       TIMING PASS in all four sessions (OE).
     - TE, OE
   * - port budgets
     - ``in_*`` 3.2 ns, ``load_*`` and ``drain_*`` 3.6 ns, ``call_*`` 3.2 ns,
       ``csr_*`` 9.0 ns in func, ``scan_*`` 10.0 ns in shift, counted from the mean
       clock arrival at the top's registers, with a ``sg13g2_buf_4`` driver and 20 fF
     - the core_clk port registers within 0.123 ns of their mean arrival (0.5 ns
       allowed), the reg_clk ones within 0.0066 ns (0.6 ns allowed)
     - TE
   * - slew, capacitance and fanout
     - as for the partition
     - electrical 19 of 19 items; clock slew 55.5 ps (TE). Every port has its pin
       buffer (rows above).
     - TE, OE
   * - clock insertion and skew
     - 5.1 ns of insertion and 0.8 ns of skew over every flop and SRAM clock pin of the
       block, flat
     - flat 3.750 ns and 0.719 ns over 22,529 register clock pins, the top's registers
       3.331 to 3.596 ns, 60 unclocked pins, all of them the top's spare flops (OE); the
       sign-off's own measure at the top's flops 3.363 ns mean arrival and 0.263 ns of
       skew (slow, TE)
     - OE, TE
   * - crossings
     - every crossing has a listed scheme with its structure
     - crossings 6 of 6 items, the register port's request, acknowledge and
       core-active synchronizers, its held data, both resets and the partitions' reset
       pins
     - TE
   * - equivalence
     - final netlist proved equal to the synthesized netlist, and that to the RTL
     - equiv 6 of 6 items, a full proof of the routed netlist against the synthesized
       one: 197 of 197 outputs, 8,803 registers and 932 partition pins. rtl 7 of 7
       items, not a full proof: 64 of 27,538 compare points rest on 64 random runs of
       20,000 cycles (TE).
       ``make equiv-units-eco`` proves a fresh synthesis of the patched RTL equal to
       that RTL, from reset with ``scan_en`` at 0 and registers not paired (OE).
     - TE, OE
   * - scan chains and shift
     - each chain in one clock domain, none ending on a synchronizer's first stage,
       shifted at 25 MHz
     - 27 of 27 chains traced and shifted (1,380 shift cycles), the longest 868 flops
       against the partition's 850
     - OE
   * - four-state after reset
     - no control output unknown after reset
     - pass; no run recorded since the RTL freeze, nor with the 27-bit scan ports or
       the 1.2 RTL
     - XC
   * - coverage and mutants
     - 90% of lines and branches; 85% of 30 mutants over all modules and 70% of 20 in
       control logic
     - 98.9% of lines, 97.6% of branches; mutants 26 of 30 (87%) and 16 of 20 (80%).
       The eight survivors are those of MR, answered by argument there.
     - TE, MR
   * - hand-off views
     - every view written from the signed-off databases and read back, the Liberty
       models' port slacks within 25 ps of the sign-off's at the slow and fast corners
     - every view and the manifest written from TE and PE; the manifest records TE as
       OPEN. The read-back, which also holds each file to its digest, passes (VIEWS
       READBACK PASS). Its largest difference from the sign-off's port slacks is 8.6 ps
       (``drain_data[118]``, slow setup), and the fast corner lies within 3.2 ps.
     - VE
   * - views' pin check
     - every LEF pin held to its buffer in the netlist (one buffer pin on the net, the
       buffer's gate or diffusion area in the LEF, a stub within 40 um), and every
       signal input of the slow Liberty view within 10 fF
     - passes in VE's read-back. In the views of 1.1 (VW): 271 inputs and 224 outputs,
       every signal pin on one ``sg13g2_buf_4`` and each clock pin on its
       ``sg13g2_buf_16``, every gate and diffusion area the buffer's, every stub within
       40 um, every signal input within the bound.
     - VE, VW
   * - clean clone and release run
     - ``make signoff`` rebuilds and signs off from a clean clone, and
       ``signoff run --release`` passes
     - RE: ``make signoff`` rebuilt 1.1 with the released digests and passed every own
       check; partition SIGNOFF PASS, top SIGNOFF OPEN on the ``tool:`` rows. LE:
       partition SIGNOFF PASS, 32 checks, 3 of 3 faults caught; top 31 checks pass and 8 of 8 faults are caught (``1212a8f``),
       SIGNOFF FAIL only on the frozen check and its goals (``tool:`` rows)
     - RE, LE

Not run
-------

* The top's frozen check of the sign-off, which refuses a start equal to the final
  layout. ``make eco-top-frozen`` and ``make eco-xor`` compare the top with 1.1 in its
  place.
* The top's floorplan check on the 1.2 build. The top's layout is 1.1's, and OC ran it.
* The kit's density deck on its own on the partition's 1.2 GDS, so the metal densities
  of 1.2 are not reported. The sign-off's drc check holds the density rules and passes.
* Timing with the fill in the extraction. Both levels were extracted without it.
* Flat timing at the typical corner.
* The partition view check at the typical corner and in shift mode.
* Paths through the ECO's nets on their own in shift mode. The worst path into the same
  pins is inside the sign-off's shift items.
* A scan capture cycle or any test pattern. The shift simulation runs without delays.
* The four-state simulation of the partition alone, and of the block since the RTL
  freeze.
* The split of each rail's current among its six taps.
