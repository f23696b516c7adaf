Tapeout checklist
=================

nazca-ppc is signed off at two levels: the partition ``ppc_partition`` and the top
``nazca_ppc`` with its four partitions. The tables hold each level to the
specification's tapeout items and sign-off targets. Each row gives the limit, the figure
measured and the run that gave it.

The rows describe release 1.5 (``9179b94``). Release 1.5 mends the register-port front end's
handling of a core reset that falls near a reg_clk edge (``58000cd``, ``10e8afc``),
adds a sweep of that reset through a register access of the front end's netlist with
its cell delays (``218631d``), and lays the top out again on the die, spine and grid of
release 1.3. The partition is release 1.2's as it stands, and its rows are those of
release 1.2 (build of ``b0950e2``) where later builds reproduced them (PB4). The top's
figures come from the build of ``0091a0c`` and its sign-off on those sources. A first
layout from the build of ``10e8afc`` signed off but failed flat hold at the fast corner
(-0.005 ns at ``call_data[19]``). The layout's ECO stage now repairs the core_clk
outputs for 0.1 ns more hold than their budgets give, and the top was laid out again
from the floorplan with that change alone (TL5).

Both levels gave SIGNOFF PASS with 30 checks and ``--record``. The partition ran first,
on the sources of ``4472aee``, because its bench is the top's RTL, and gave the figures
of release 1.4 (P5). The top's sign-off followed on the second layout (S5). The own
checks run for 1.5 passed (TL5, O5). ``make frontend-sweep`` passes on 1.5 and
fails, as it must, on release 1.4's front end (FS5). On the merged, filled 1.5 GDS the
kit's full deck found only the kit SRAM's offgrid markers and the LVS with the
partitions' contents matched (M5). ``make reset-drain`` resets the core of the 1.5 RTL
at each of 144 cycles of a round of calls and a drain and starts the block from random
states, and fails on two planted faults of that kind (RD). A clean
clone of ``9179b94`` rebuilt and signed off
both levels with ``make signoff``, wrote and read back the views (R5), and passed
``--release`` at both levels with every planted fault caught (L5). Release 1.5 is
``9179b94``. The kit SRAM's offgrid markers stand in signoff/pending.

Runs
----

=====  ==========================================================  =========  ==============================================
key    run                                                         commit     run record
=====  ==========================================================  =========  ==============================================
FS5    ``make frontend-sweep``: the front end's netlist with its   218631d,   Release 1.5 of the top, sections Fault and The test
       slow-corner cell delays, ``core_rst_n`` swept in 10 ps      10e8afc
       steps through a write and a read, on the mended front
       end, and ``make frontend-sweep-old``, the same on release
       1.4's front end
RD     ``make reset-drain`` on the 1.5 RTL: the core reset at      14ab49f    Core reset with slots and a drain in flight
       each of 144 cycles of a round of calls and a drain, and
       8 random start states; ``make reset-drain-fault``, the
       same with ``drain_valid`` and with ``call_valid`` of a
       partition kept through reset
B5     the bench's reset sweep (``+reset_sweep=all``) on the       58000cd,   Release 1.5 of the top, section The test
       mended RTL                                                  10e8afc
SY5    synthesis of the 1.5 top RTL (``make synth-top``)           10e8afc    Release 1.5 of the top, section Top layout
TL5    the top laid out from the build of ``10e8afc``, signed      10e8afc,   Release 1.5 of the top, sections Top layout, Sign-off
       off but failing flat hold at the fast corner, and laid      0091a0c    and Own checks
       out again from the build of ``0091a0c`` to its filled GDS
       (``2ff6a075...``), then ``make check-final``,
       ``top-clock-report`` and ``scan-shift`` on the final
       layouts of both levels
P5     partition sign-off, ``signoff run                           4472aee    Release 1.5 of the top, section Sign-off; log excerpt
       signoff/ppc_partition_eco.toml --record``: SIGNOFF PASS,               ``runs/signoff_ppc_partition_eco.txt``
       30 checks, figures as P4's
S5     top sign-off of the second layout with ``--record``:        0091a0c    Release 1.5 of the top, section Sign-off; log excerpt
       SIGNOFF PASS, 30 checks, ``levels`` passes on P5's                     ``runs/signoff_nazca_ppc.txt``
       report, goals 5 of 5 items, recorded figures committed
       in ``9179b94``
O5     own checks on the build of S5 (``make flat-timing``,        0091a0c,   Release 1.5 of the top, section Own checks
       ``ir-total``, ``power-sources``, ``partition-xor``,         4472aee
       ``strict-antenna``), and on the sources of ``4472aee``,
       whose netlists the layout took, ``eco-xor``,
       ``equiv-units``, ``eco-equiv-old``,
       ``eco-bench-old-check``, ``store-depths``,
       ``partition-view-check`` and ``strict-antenna-fault``
C5     ``make ci`` on a clean clone, with the four-state check,    bed7235    Release 1.5 of the top, section CI
       the W and late-reset variants and both front end sweeps
R5     ``make signoff``, ``make views`` and ``views-check`` in a   9179b94    make signoff from a clean clone, section
       clean clone                                                            Release 1.5
L5     ``signoff run --release`` of both levels in that clone      9179b94    same
M5     ``make merged-drc`` and ``make merged-lvs`` on the merged,  0091a0c    Merged top: the kit's full deck and LVS,
       filled top GDS of 1.5 (``2ff6a075...``)                                Release 1.5
B4     the bench's reset sweep as specified, ``make                f29b36d,   Release 1.4 of the top, section Faults and their tests
       reset-skew-variant`` and ``make top-w6-variant``, on the    0dd448d,
       1.3 RTL and after each mend                                 85f65c4
SY4    synthesis of the 1.4 top RTL (``make synth-top``)           bd345ef    Release 1.4 of the top, section Top layout
XC4    ``make xcheck`` on the 1.4 RTL                              85f65c4    Release 1.4 of the top, section Faults and their tests
TL4    the 1.4 top laid out to its filled GDS (``6669e773...``),   bd345ef    Release 1.4 of the top, sections Top layout and Own checks
       then ``make check-final``, ``top-clock-report`` and
       ``scan-shift`` on the final layouts of both levels
PB4    the ECO partition of the 1.4 build against release 1.2:     bd345ef    Release 1.4 of the top, section Sign-off
       GDS digest (``da5880d9...``) and abstract equal, sign-off
       figures within the record's 2% but power
P4     partition sign-off, ``signoff run                           8d404c4    Release 1.4 of the top, section Sign-off; log excerpt
       signoff/ppc_partition_eco.toml --record``: SIGNOFF PASS,               ``runs/signoff_ppc_partition_eco.txt``
       30 checks (third run: the first failed on the W override,
       the second on the record of power)
S4     top sign-off with ``--record``: SIGNOFF PASS, 30 checks,    8d404c4    Release 1.4 of the top, section Sign-off; log excerpt
       ``levels`` passes on P4's report, goals 5 of 5 items                   ``runs/signoff_nazca_ppc.txt``
O4     own checks on the build of S4, as O3, with ``make           c94e4c7    Release 1.4 of the top, section Own checks
       equiv-units`` run again after its rule took the
       layout's netlist of the top
V4     ``make views`` from the signed-off databases of P4 and S4,  c94e4c7    Release 1.4 of the top, section Own checks
       then ``make views-check``
M4     ``make merged-drc`` and ``make merged-lvs`` on the merged,  bd345ef    Merged top: the kit's full deck and LVS,
       filled top GDS of 1.4 (``6669e773...``)                                Release 1.4
R4     ``make signoff``, ``make views`` and ``views-check`` in a   87b72df    make signoff from a clean clone, section
       clean clone                                                            Release 1.4
L4     ``signoff run --release`` of both levels in that clone      87b72df    same
SY     synthesis of the resized top RTL (``make synth-top``) and   00a36d0    Top area recovery: store sizes and unit
       ``make store-depths``, on the tree of ``a321027``, whose               breakdown
       RTL equals that of ``00a36d0``
FP     the 1.3 top's floorplan and grid stages, and ``make         a321027    Top floorplan and grid of release 1.3
       check-top-floorplan`` on the placed top
TL     the 1.3 top laid out to its filled GDS (``4093c2fd...``),   a321027    First full top run of release 1.3
       then ``make check-final``, ``top-clock-report`` and
       ``scan-shift`` on the final layouts of both levels
PB     the ECO partition of the 1.3 build against release 1.2:     a321027    Sign-off of release 1.3, section First top run
       GDS (``da5880d9...``), views, DEF, netlist and parasitics
       equal
PS     ``make power-sources``: the configuration's supply sources  272cfac    commit ``272cfac``
       against the taps that the grid stage drew
T3     top sign-off, first whole run, ``signoff run                23e20c1    Sign-off of release 1.3, section First top run
       signoff/nazca_ppc.toml --record``: 29 checks pass,
       ``levels`` fails on the partition's older report
P3     partition sign-off of the 1.3 build, ``signoff run          2964f57    Sign-off of release 1.3, section Partition; log
       signoff/ppc_partition_eco.toml --record``: SIGNOFF PASS,               excerpt ``runs/signoff_ppc_partition_eco.txt``
       30 checks, recorded figures unchanged from PE
S3     top sign-off, second whole run with ``--record``: SIGNOFF   2964f57    Sign-off of release 1.3, section Second top run;
       PASS, 30 checks, ``levels`` passes on P3's report, goals               log excerpt ``runs/signoff_nazca_ppc.txt``
       5 of 5 items, figures equal to T3's
O3     own checks on the build of S3: ``make flat-timing``,        2964f57    Sign-off of release 1.3, section Own
       ``ir-total``, ``partition-xor``, ``eco-xor``,                          checks and views
       ``equiv-units``, ``eco-equiv-old``,
       ``eco-bench-old-check``, ``store-depths``,
       ``power-sources``, ``partition-view-check``,
       ``strict-antenna-fault``, ``strict-antenna``,
       ``check-final``, ``top-clock-report`` and ``scan-shift``
V3     ``make views`` from the signed-off databases of P3 and S3,  2964f57    Sign-off of release 1.3, section Own
       then ``make views-check``                                              checks and views
EC     ``make eco-base``, then the ECO stage                       b0950e2    Release 1.2: metal-only ECO of the partition,
       (eco/partition_eco.tcl) on the final 1.1 partition                     sections Released base, Spares used and
       database, log ``build/eco/partition/eco.log``                          Routing
PE     partition ECO sign-off of release 1.2, SIGNOFF PASS, 30     b0950e2    log excerpt ``runs/signoff_ppc_partition_eco.txt``
       checks, ``--record``, ``[frozen]`` on the 1.1 final DEF                of ``63e0c13``
OE     own checks of the 1.2 build on the ECO partition and the    b0950e2    Release 1.2: metal-only ECO of the partition
       report of PE: the final check, scan shift, flat timing,
       clock report, summed IR drop, partition XOR, layer
       comparison with 1.1, proofs of the synthesized netlists,
       ``make eco-equiv-old``, ``eco-bench-old-check`` and the
       partition view check
M3     ``make merged-drc`` and ``make merged-lvs`` on the merged,  a321027    Merged top: the kit's full deck and LVS,
       filled top GDS of 1.3 (``4093c2fd...``)                                Release 1.3
MD     ``make merged-drc``, the kit's full deck with its extra     b0950e2    Merged top: the kit's full deck and LVS
       rules on the merged, filled top GDS of 1.2
ML     ``make merged-lvs``, LVS of the merged, filled top GDS of   b0950e2    same
       1.2 with the partitions' contents
SA     ``make strict-antenna`` and                                 a7bd96f    Strict antenna check of release 1.2
       ``strict-antenna-fault``: the kit's antenna deck made
       stricter, on both levels' filled GDS of the 1.2 build
       (digests ``da5880d9...``, ``6347735d...``)
R3     ``make signoff``, ``make views`` and ``views-check`` in a   2964f57    make signoff from a clean clone, section
       clean clone of ``2964f57``                                             Release 1.3
L3     ``signoff run --release`` of both levels in that clone      2964f57    same
RE     ``make signoff`` and ``make views`` in a clean clone of     1212a8f    make signoff from a clean clone, section
       ``63e0c13``, brought to ``1212a8f``                                    Release 1.2
LE     ``signoff run --release`` of both levels in that clone      1212a8f    same
P0     partition sign-off of release 1.0, SIGNOFF PASS, 29         0121975    Fixes from the review of the closure changes
       checks, on the partition layout that 1.1 kept, with the
       figures of the kit's density deck on its GDS
CB     the partition flow's log of release 1.0's build             0121975    ``build/partition/9_final.log``
XC     ``make xcheck``, the four-state simulation of the block     f690ffa    Top placement timing
MR     bench and mutants alone on the sources with the 27-bit      after      Mutant survivors of the partition;
       scan ports, second round                                    6b9fb92    Tests for the mutant survivors
=====  ==========================================================  =========  ==============================================

FS5 to M5 are the runs of release 1.5, B4 to L4 those of release 1.4, and SY to V3 those
of release 1.3. EC to LE are the runs of release 1.2, whose partition the 1.3 and 1.4
builds reproduce (PB, PB4) and the 1.5 top keeps. At release 1.3 the top's sign-off
figures were quoted from the reports of T3. S3 ran the same configuration on the same layout, and its figures (setup
+0.139 ns in func and +0.744 ns in shift, hold +0.103 ns, 140.4 mW, 0.496% IR drop)
equal T3's. The partition's rows quote PE, whose recorded figures P3 gave again. P4 and
P5 gave them again but for the power at the workload, which P4 measured with the 1.4
top's RTL around the partition and P5 found unchanged. The
keys of release 1.0 stay where a partition row rests on a figure that no later run measured again. The partition's clock tree is
that of release 1.0's layout, which 1.1 kept and the 1.2 ECO froze (PE, ``[frozen]``),
so the SRAM clock leads of CB hold. P0's density figures were taken on the partition GDS
that 1.1 kept, and the ECO changed only metal, via and metal fill layers of it.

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
       ECO (ECO BASE FAIL). At 1.3 the digest file holds the partition's line alone, and
       the ECO partition of the 1.3 build, which runs only after that check, equals
       release 1.2's (PB).
     - EC, PB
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
       or outside the allowed cells (ECO XOR PASS, OE). The same 14 of 50 and none below
       Metal1 on the 1.3 and 1.4 builds (O3, O4). ``make eco-xor`` passed again on the
       1.5 sources (O5).
     - OE, O3, O4, O5
   * - die area
     - the outline at RTL freeze, at most 1,399,000 um2
     - 1,398,565 um2 (1,978.56 x 706.86 um), goals 6 of 6 items
     - PE
   * - antenna
     - zero violations
     - 0 (antenna, 1 of 1 items); 0 nets over the antenna ratio after the ECO's routing;
       strict deck (each metal counted until a diode joins it): 0 markers in 31 rules
       at 1.2 (SA) and on the 1.3, 1.4 and 1.5 builds (O3, O4, O5)
     - PE, EC, SA, O3, O4, O5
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
     - 5.50%, 21,764 um2 on 395,670 um2, the same in TL, TL4 and TL5
     - OE, TL, TL4, TL5
   * - spare groups and reach
     - about 1% of instances, tied off, outside scan, no flop farther than 150 um from
       an unused spare of each kind
     - after the ECO, every flop within 145.86 um Manhattan of an unused spare cell of
       each of the 5 kinds, the farthest from a ``sg13g2_nand2_2`` (139.08 um in 1.1).
       The 9 spare cells in use are not counted. 62 groups with an unused flop, 301
       unused spare cells and 124 ties, 1.40% of 21,460 instances (fill and decap
       aside), every input tied, the 62 spare flops clocked by the tree and none on a
       chain (OE, and the same in TL, TL4 and TL5). The ECO stage took groups 39, 29 and
       28 and refused five nearer groups, each of which would have left a flop beyond
       150 um (EC).
     - OE, TL, TL4, TL5, EC
   * - port register band behind the throat
     - at most 65% local density
     - 62.6%, 1,374 cells, the same in TL and TL4
     - OE, TL, TL4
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
     - 0.044% (VDD, 0.527 mV) and 0.030% (VSS) at 25.66 mW (PE), the same at 26.21 mW
       with the top's RTL of 1.4 and of 1.5 around the partition (P4, P5)
     - PE, P4, P5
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
     - the partition alone 1.372 ns mean arrival and 0.133 ns skew (slow), clocks 10 of
       10 items (PE); SRAM leads 0.550 to 0.574 ns on the clock tree that 1.2 keeps (CB).
       The flat figures of the block at 1.5 are in the top's row (TL5).
     - PE, CB, TL5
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
       rest on 64 random runs of 20,000 cycles (PE). The proofs of the synthesized
       netlists prove the fresh synthesis and the routed ECO netlist equal to the patched
       RTL, from reset with ``scan_en`` at 0 and registers not paired. ``make
       eco-equiv-old`` proves the routed ECO netlist different from the 1.1 RTL at
       ``call_data[10]`` (OE). At 1.3, 1.4 and 1.5 both passed again, the routed and the
       synthesized partition proved EQUIVALENT and ``make eco-equiv-old`` disproved
       against the 1.1 RTL (O3, O4, O5).
     - PE, OE, O3, O4, O5
   * - new bench cases on release 1.1
     - the 1.2 bench fails on the 1.1 RTL and passes on the 1.2 RTL and netlists
     - 135 call errors on the 1.1 RTL (BENCH FAIL); bench 15 of 15 and gatesim 24 of
       24 items pass on the patched RTL, the fresh synthesis and the routed netlist.
       ``make eco-bench-old-check`` again counts 135 call errors on the 1.1 RTL (O3,
       O4, O5).
     - OE, PE, O3, O4, O5
   * - timing views against the netlist
     - in the slow and fast views, no port's slack more than 25 ps above the netlist's
       with the sign-off's parasitics, over the slews and loads that the top presents
     - passes; the most optimistic view minus netlist is +12.7 ps (slow setup) and
       +19.4 ps (slow hold) (OE). Passes again within 25 ps at 1.3, 1.4 and 1.5 (O3, O4,
       O5).
     - OE, O3, O4, O5
   * - scan chains and shift
     - four chains, each in one clock domain, none ending on a synchronizer's first
       stage, shifted at 25 MHz
     - 4 of 4 chains traced and shifted in the routed ECO netlist (1,362 shift cycles),
       longest 850 flops (OE, and the same in TL, TL4 and TL5); shift mode inside the
       slack items (PE)
     - OE, TL, TL4, TL5, PE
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
     - at release 1.2, RE: ``make signoff`` rebuilt 1.1 with the released digest and
       passed every own check, partition SIGNOFF PASS. LE: partition SIGNOFF PASS, 32
       checks, 3 of 3 faults caught. At release 1.3, R3: the same partition GDS
       (``da5880d9...``), SIGNOFF PASS with 31 checks; L3: SIGNOFF PASS, 32 checks, 3 of
       3 faults caught, ``base_changed`` among them. At release 1.4, R4: the same
       partition GDS, SIGNOFF PASS with 31 checks; L4: SIGNOFF PASS, 32 checks, 3 of 3
       faults caught. At release 1.5, R5 and L5 gave the same.
     - R5, L5, R4, L4, R3, L3, RE, LE

Top
---

.. list-table::
   :header-rows: 1
   :widths: 15 30 40 15

   * - item
     - limit
     - measured
     - run
   * - size, die and bench goals
     - the configuration's goals: at most 20,000 synthesized cells and a die of at most
       7.30e6 um2; the outline at RTL freeze, at most 7,507,000 um2; at least 1,000
       clusters per 1,000 cycles; a call at most 24 cycles after its intensity
     - 19,992 standard cells and 6,839 flops (SY5; 19,986 and 6,839 at 1.4);
       7,162,348 um2 (4,137.12 x 1,731.24 um), 1,000 clusters, 23 cycles, goals 5 of 5
       items; bench 16 of 16 and gatesim 24 of 24 items (S5). The 317.52 um spine is
       derived from the units' cell area, and ``make check-top-floorplan`` found 0
       faults on the placed top (FP).
     - SY5, S5, FP
   * - the faults of release 1.3
     - a register access not acknowledged when the core enters reset is performed after
       it; the partitions leave reset together; the partitions take the top's W; each
       test fails on the 1.3 RTL
     - the bench's reset sweep as specified, ``make reset-skew-variant`` and ``make
       top-w6-variant`` each failed on the 1.3 RTL and pass on 1.4 (B4). On the 1.5
       RTL the reset sweep gives the counts of 1.4. With core resets it makes 228
       accesses, 148 acknowledged before the reset, 80 after it and 0 never. With
       register port resets, and with both resets together, it makes 214, 134
       acknowledged before the reset and 80 never (B5). The bench, with the sweep, passes in the sign-off (S5).
     - B4, B5, S5
   * - the fault of release 1.4
     - with the front end's cell delays, a core reset at any point of a register
       access leaves it acknowledged before or with the reset and undone by it, or
       held and performed once after it with its own address and data. ``csr_ack``
       rises within 1,500 ns of the request. The test fails on the 1.4 front end.
     - ``make frontend-sweep`` passes: 28,002 trials, 8,114 acknowledged before the
       reset or with it (at most 0.82 ns after its fall), 19,888 held, 0 failing.
       ``make frontend-sweep-old`` counts 289 failing trials on release 1.4's front
       end (FS5). Every RTL file was read for the same pattern, and none was found
       outside the front end (run record "Release 1.5 of the top", section The same
       pattern elsewhere).
     - FS5
   * - store depths
     - every store of the top at its derived depth, and each store one smaller fails a
       bench run with the named error
     - 4 of 4 stores (drain FIFO, call credits, call FIFO, sample hold), STORE DEPTHS
       PASS on the 1.5 sources (O5)
     - O5
   * - partition in the top's GDS
     - the signed-off partition GDS
     - 0 of 56 layers differ (O5). The signed-off partition GDS is the ECO
       partition's (``da5880d9...``), which equals release 1.2's (PB4).
     - O5, PB4
   * - pin buffers
     - every signal input drives one ``sg13g2_buf_4`` and nothing else, and every
       output is driven by one, placed and fixed
     - 269 inputs and 224 outputs on their buffers, ``make check-final`` 0 faults
       (TL5); every port has a buffer (electrical, S5)
     - TL5, S5
   * - pin to its buffer
     - at most 25 um, centre to centre, Manhattan
     - farthest 20.97 um (TL5)
     - TL5
   * - routed wire from a pin to its buffer
     - at most 40 um
     - longest 22.98 um (``csr_wdata[26]``)
     - TL5
   * - input pin capacitance
     - at most 10 fF at the slow corner, in the Liberty view
     - every signal input within 10 fF in the slow Liberty view (``make views-check``)
     - R5
   * - clock pins
     - each drives only its root ``sg13g2_buf_16``, within 25 um
     - within the limit in ``make check-final`` on the 1.5 layout (TL5). At 1.4
       ``clock_root_core_clk`` lay 1.77 um and ``clock_root_reg_clk`` 3.69 um from
       their pins (TL4).
     - TL5, TL4
   * - antenna
     - zero violations
     - 0 nets over a rule (S5). The strict deck finds 0 markers in 31 rules on the 1.5
       GDS of both levels (``2ff6a075...`` and ``da5880d9...``), and 12 markers on its bad
       input where the kit's deck finds 0 (O5).
     - S5, O5
   * - fill and density on the final GDS
     - as for the partition, on the filled top GDS with its partitions
     - drc with the density deck passes (S5), as at 1.4 with 862 rules (S4). The fill
       and the grid are drawn by the same stages as at 1.3. The kit's density deck has
       not read the 1.4 or 1.5 GDS on its own, and the per-layer densities were not
       reported.
     - S5, S4
   * - decap share
     - at least 5% of the standard-cell area
     - 5.43%, 37,353 um2 on 687,315 um2
     - TL5
   * - spare groups and reach
     - about 1% of instances, tied off, outside scan, no flop farther than 150 um from
       one
     - 0 spare cells in use. 60 groups, 420 unused spare cells and 120 ties, 1.32% of
       31,794 instances. Every flop lies within 143.70 um of an unused spare cell of
       each kind, and ``make check-final`` found 0 faults (TL5).
     - TL5
   * - supply taps
     - VDD and VSS each from six taps on TopMetal2, three on the north edge and three on
       the south
     - the grid of release 1.3 (FP); the 12 taps are the drop analysis's sources,
       12 of 12 on the 1.5 build (``make power-sources``, O5)
     - FP, O5
   * - top wires over the partitions
     - top signals cross a partition only on TopMetal1 and keep out of its TopMetal1
       band; the project's check allows 1.0 um inside a partition
     - TOP WIRES PASS in ``make check-final`` on the 1.5 layout (TL5). At 1.4 the
       deepest wire lay 0.52 um inside a partition (TL4).
     - TL5, TL4
   * - DRC
     - clean on the filled GDS, no waiver
     - drc 3 of 3 items, each partition taken as a hardened block that passed its own
       run (P5, whose report the ``levels`` check of S5 read)
     - S5, P5
   * - DRC of the merged top with the extra rules
     - the kit's full deck with its extra rules, clean on the merged, filled GDS
     - 16,384 ``metal1_pin_Offgrid``, all in the kit's SRAM cell
       ``RM_IHPSG13_1P_BLDRV`` inside the partitions, 0 others, as on the merged tops of
       1.2 (MD), 1.3 (M3) and 1.4 (M4); stands in signoff/pending
     - M5
   * - LVS
     - clean on the filled GDS
     - lvs 10 of 10 items, with the partitions as black boxes (S5). At 1.4 the check
       compared 96,338 instances, 31,799 nets and 497 ports (S4).
     - S5, S4
   * - LVS of the merged top with the partitions' contents
     - clean on the merged, filled GDS
     - netlists match, 1,402,200 devices and 127,733 instances a side, SRAMs compared at
       their pins
     - M5
   * - static IR drop
     - 1.3% at the workload power, the top's share; 2% for both levels summed at 1.25
       times the workload power
     - 0.506% (VDD) at 143.32 mW (S5). The run record of S5 gives no VSS figure, and
       at 1.4 VSS read 0.462% (S4). Both levels summed at 1.25 times the workload
       power: 0.687% (``make ir-total``, O5).
     - S5, S4, O5
   * - setup and hold per mode and corner
     - as for the partition
     - slack 45 of 45 items. Setup at the slow corner +0.190 ns in func and +0.691 ns
       in shift. Hold +0.288, +0.185 and +0.098 ns at the slow, typical and fast
       corners (S5). Flat across both levels on the sign-off's parasitics: func setup
       +0.190 ns and hold +0.083 ns (fast, inside a partition), shift setup +0.692 ns
       and hold +0.083 ns, 49,525 endpoints, 0 unconstrained. At the top's ports the
       flat hold is +0.098 ns (``csr_wdata[26]``, an input) and at least +0.107 ns at
       the outputs (``call_data[16]``) (O5). The first 1.5 layout read -0.005 ns at
       ``call_data[19]`` (TL5), and 1.4 read +0.024 ns at ``call_data[8]`` (O4).
     - S5, O5, TL5, O4
   * - reset release to the partitions
     - the partitions' reset pins released on a core_clk edge with recovery and
       removal met at each partition's synchronizer
     - recovery at the pins through the partition's views passes in the sign-off (S5),
       +5.04 ns (slow) at 1.4 (S4). Flat at the synchronizers: recovery +5.015 and
       +6.183 ns, removal +1.278 and +0.449 ns (slow and fast). The views carry no
       removal check on the pin, so flat timing alone times removal (O5).
     - S5, S4, O5
   * - port budgets
     - ``in_*`` 3.2 ns, ``load_*`` and ``drain_*`` 3.6 ns, ``call_*`` 3.2 ns,
       ``csr_*`` 9.0 ns in func, ``scan_*`` 10.0 ns in shift, counted from the mean
       clock arrival at the top's registers, with a ``sg13g2_buf_4`` driver and 20 fF
     - the budgets pass in the sign-off (S5). At 1.4 the 593 core_clk port registers
       lay within 0.120 ns of their mean arrival (0.5 ns allowed), and the 75 reg_clk
       ones within 0.0085 ns (0.6 ns allowed) (S4). The sign-off takes the budgets'
       reference at a top register (``u_link3.part_load_data[3]``) and flat timing at
       a partition register (``u_part2/u_banks.capture0[88]``), which the fast corner
       clocks 0.075 ns later. The layout's ECO stage therefore repairs the core_clk
       outputs for 0.1 ns more hold than their budgets give (TL5).
     - S5, S4, TL5
   * - slew, capacitance and fanout
     - as for the partition
     - electrical 19 of 19 items (S5). At 1.4 the worst slew was 1.751 ns against
       2.506 ns, capacitance 238.9 fF against 300 fF and fanout 8 (slow), and the
       clock slew 55.8 ps (typical) (S4).
     - S5, S4
   * - clock insertion and skew
     - 5.1 ns of insertion and 0.8 ns of skew over every flop and SRAM clock pin of the
       block, flat
     - flat 3.608 ns and 0.721 ns (3.755 ns, 0.740 ns in 1.4), the top's registers
       3.168 to 3.394 ns (3.314 to 3.526 ns in 1.4) at the slow corner (TL5)
     - TL5
   * - crossings
     - every crossing has a listed scheme with its structure
     - crossings 5 of 5 items (S5). At 1.4 the items were the register port's
       request, acknowledge and core-active synchronizers, its held data, and both
       resets, with ``core_rst_n`` reaching only the stages of ``u_core_reset`` and
       ``u_bridge_reg.u_core_reset`` (S4).
     - S5, S4
   * - equivalence
     - final netlist proved equal to the synthesized netlist, and that to the RTL
     - equiv 6 of 6 items, a full proof of the routed netlist against the synthesized
       one, and rtl 7 of 7 items (S5). The rtl check is not a full proof. At 1.4 the
       next states of 48 of 6,839 registers, those of ``u_estimator.u_lq``, rested on
       64 random runs of 20,000 cycles (S4). ``make equiv-units`` proves the
       synthesized top EQUIVALENT to its RTL, from reset with ``scan_en`` at 0 and
       registers not paired (O5).
     - S5, S4, O5
   * - scan chains and shift
     - each chain in one clock domain, none ending on a synchronizer's first stage,
       shifted at 25 MHz
     - 27 of 27 chains traced and shifted (1,362 shift cycles). Nine of the top's ten
       core_clk chains hold 671 flops and one 672, and its reg_clk chain 128, so the
       longest is a partition chain of 850 flops and a pattern takes 850 shift cycles
       (TL5)
     - TL5
   * - four-state after reset
     - no control output unknown after reset
     - XCHECK PASS on the 1.5 RTL (``make xcheck`` in CI)
     - C5
   * - core reset in flight, random start states
     - no call or drain of a slot lost in a core reset, and the next round's calls and
       records in place; the same after a power-up reset from a random state
     - RESET DRAIN PASS on the 1.5 RTL: 144 trials (5 with a call result, 19 with a
       record on a partition's pin at the reset) and seeds 1 to 8. A partition's
       ``drain_valid`` kept through reset fails 19 trials and 8 of 8 starts, its
       ``call_valid`` 2 trials and 8 of 8 starts
     - RD
   * - coverage and mutants
     - 90% of lines and branches; 85% of 30 mutants over all modules and 70% of 20 in
       control logic
     - 98.95% of lines, 97.70% of branches; mutants 26 of 30 (87%) and 16 of 20 (80%).
       The eight survivors are those of release 1.2, answered by argument in MR.
     - S5, MR
   * - hand-off views
     - every view written from the signed-off databases and read back, the Liberty
       models' port slacks within 25 ps of the sign-off's at the slow and fast corners
     - ``make views`` wrote the views after both levels' sign-offs passed, and
       ``make views-check`` gave VIEWS READBACK PASS, every port's slack within 0.025 ns
       of the sign-off's at the slow and fast corners (largest difference 0.0082 ns,
       ``scan_out[19]``, slow setup)
     - R5
   * - views' pin check
     - every LEF pin held to its buffer in the netlist (one buffer pin on the net, the
       buffer's gate or diffusion area in the LEF, a stub within 40 um), and every
       signal input of the slow Liberty view within 10 fF
     - passes (``make views-check``): largest signal input 8.41 fF (``csr_wdata[4]``),
       every stub within 40 um, and the LEF and GDS agree on the outline of 4,137.12 x
       1,731.24 um and on 497 pins
     - R5
   * - clean clone and release run
     - ``make signoff`` rebuilds and signs off from a clean clone, and
       ``signoff run --release`` passes
     - R5: the same top GDS (``2ff6a075...``), SIGNOFF PASS with 31 checks, every own
       check passed, views written and read back. L5: SIGNOFF PASS, 32 checks, 8 of 8
       faults caught.
     - R5, L5

Not run
-------

* The kit's density deck on its own on either level's 1.3, 1.4 or 1.5 GDS, so the metal
  densities of 1.3 to 1.5 are not reported from the deck. The sign-off's drc check holds the density
  rules and passes. No TopMetal2 density in windows was computed.
* Timing with the fill in the extraction. Both levels were extracted without it.
* Flat timing at the typical corner.
* The partition view check at the typical corner and in shift mode.
* Paths through the 1.2 ECO's nets on their own in shift mode. The worst path into the
  same pins is inside the sign-off's shift items.
* A scan capture cycle or any test pattern. The shift simulation runs without delays.
* The four-state simulation of the partition alone. The block's ran on the 1.5 RTL
  (C5).
* A sweep of ``reg_rst_n`` through a register access with the front end's cell delays.
  ``make frontend-sweep`` sweeps ``core_rst_n`` alone, at one phase of core_clk, with
  the core side in RTL.
* A core reset with a sink holding a transfer back, at another phase of core_clk than
  the falling edge, or with ``reg_rst_n``, in ``make reset-drain``; and the estimator's
  result after such a reset (a stale sample would add zero, see RD's record).
* Removal at the partitions' reset pins in the top's own sign-off, whose views carry no
  removal check there; flat timing covers it.
* The split of each rail's current among its six taps.
