Top sign-off, first whole runs
==============================

We ran ``signoff run signoff/nazca_ppc.toml`` on the routed top, first on the build from
commit 14fd2fb and then, after two fixes, on the build from f17f0ca with the partition of
b4069ea (whose own run passed).

The first run stopped five checks before they could judge anything. The netlist reader
refused the final netlist::

    ERROR: Cannot add cell `\clock_h_east_0' because a signal with the same name was
      already created

and parasitics failed on the same names (``30 of 35701 loaded nets have no or partial
parasitics``: clock_h_east_0 and 29 more). The clock trunk gave each buffer the name of
the net it drives. The buffers are now named ``..._buffer<n>`` (f17f0ca), and the top was
rebuilt from its floorplan on.

The second run ended ``SIGNOFF FAIL nazca_ppc (not signed off): 28 passed; failed:
crossings, drc, record``:

=================================================  =====================================
check                                              result
=================================================  =====================================
lock, design, size, structure, equiv, rtl          pass
bench, coverage, gatesim, mutants                  pass (mutants 26 of 30, 16 of 20)
placement, antenna, grid, routing, lvs, macros     pass
parasitics, corners, slack (45 items), clocks      pass; setup +0.339 ns, hold +0.051 ns
electrical, sdc, constrained, exceptions           pass
power, ir                                          pass; 140.7 mW, worst static drop
                                                   0.49% on VDD and on VSS against 1.3%
levels, goals                                      pass
crossings                                          fail: core_rst_n reaches the partitions'
                                                   reset pins, which are no flip-flops
drc                                                fail, density only: AFil.g and M1.j to
                                                   M4.j (global density under 35%),
                                                   M2Fil.h (19 windows), M3Fil.h (2),
                                                   M4Fil.h (11); 3 of 11 items pass, the
                                                   extra rules among them
record                                             error: no row for nazca_ppc in
                                                   runs/signoff.csv
=================================================  =====================================

The crossing is no fault of the design: each partition releases ``core_rst_n`` through
its own synchronizer, which the partition's run checks as a reset crossing. The top's
configuration now names those pins in a crossing of its own, and ``--only crossings``
then passed (6 of 6 items). The density misses are real: the top's GDS has no fill yet.
The partition's fill script (``flow/partition/fill_gds.py``) has not been tried on the top.

From the two levels' static drops, summed and scaled to 1.25 times the workload power,
``make ir-total`` gives 0.717% for the block against 2% (0.493% top plus 0.081%
partition at the workload power, times 1.25).

Runs on the build of ef3deb7
----------------------------

With the partition signed off on the same build (runs/partition_density.rst), the top's
whole run with ``--record`` on ``ef3deb7`` passed 29 checks, LVS among them (117,519
instances, 35,632 nets and 485 ports compared; 0 faults at the partitions' edges), and
failed one::

    FAIL  drc          3 of 4 items passed, 3181 s
            fail rule/M3Fil.h: 4 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1199.76, 1199.37) in nazca_ppc, (2799.76, 1199.37) in nazca_ppc, (799.76, 1199.37) in nazca_ppc and 1 more

The four windows span y = 799 to 1,599 um, over the spine and the north partitions'
throat side, at 24.20%, 24.34%, 24.91% and 25.00% of Metal3. Measured with a KLayout
script on the filled GDS, the spine's band (y = 707 to 1,107 um, x = 400 to 1,600 um)
held 19.5% drawn Metal3 and 3.8% fill, the partition band above it 17.6% and 8.1%. The
top's fill lays Metal3 on one 1.42 um grid, which fits few of the gaps between the
spine's wires; Metal2 already had a pass that fills gaps as drawn, cut into pieces under
the 5 um limit. That pass now runs on Metal3 to Metal5 too (``1f613fe``). Metal3 fill
outside the partitions rose from 14.65% to 20.23%, the spine band from 23.3% to 30.5%,
and the kit's density deck, run alone on the new GDS, reports no marker (Metal3 global
36.9%). The layout itself did not change, only the GDS.

Figures of that run, which the next one repeats unless stated: setup +0.294 ns (slow,
func), hold +0.037 ns (fast, ``scan_in[18]`` to a scan input), 140.9 mW, IR drop 0.498%
(VDD), coverage 98.9% of lines and 97.6% of branches, mutants 26 of 30 and 16 of 20,
clock skew 0.216 ns and latency 3.236 ns (sign-off's own measure at the top's flops).

The run repeated with ``--record`` on ``99020d1``, on the refilled GDS::

    PASS  drc          3 of 3 items passed, 3564 s
    SIGNOFF PASS nazca_ppc: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures equal those above (runs/signoff_nazca_ppc.txt, runs/signoff.csv). From the two
levels' runs, ``make ir-total`` gives 0.669% at 1.25 times the workload power against 2%
(0.498% top plus 0.038% partition at the workload power).

``make flat-timing`` on the parasitics that these two passing runs extracted (both levels
flat, one session a mode and corner) passed all four sessions: func setup +0.293 ns at
the slow corner and hold +0.045 ns at the fast corner, shift setup +2.282 ns and hold
+0.045 ns.

Both levels on the layout of 6436858
------------------------------------

The layout changes of ``2ceb0f8`` to ``6436858`` (ten top chains, the partition's fill
kept clear of the top, the partitions' covering abstracts, the top's TopMetal2 pairs 3 um
apart, the spine's rows stopped at the channel, the spare lattice) were signed off
whole, the partition on the sources of ``6436858`` and the top on ``637f83f``, whose
later commits changed no layout input. Both ended SIGNOFF PASS with ``--record``
(runs/signoff_ppc_partition.txt, runs/signoff_nazca_ppc.txt):

=====================  ====================  ====================
figure                 ``99020d1``            ``637f83f``
=====================  ====================  ====================
top setup slack        +0.294 ns             +0.114 ns
top hold slack (fast)  +0.037 ns             +0.050 ns
top power              140.88 mW             140.78 mW
top IR drop            0.498%                0.469%
top synthesis cells    23,569                23,498
=====================  ====================  ====================

The partition's figures are unchanged: +0.563 ns, +0.080 ns (fast), 25.44 mW, 0.038%.
The top's setup slack fell by 0.18 ns with the new routing of the spine; flat timing on
the sign-off parasitics (``make flat-timing``) gives func +0.113 ns setup at the slow
corner and +0.013 ns hold at the fast one, shift +1.204 ns and +0.013 ns. The summed
drop of both levels at 1.25 times the workload power (``make ir-total``) is 0.633%.
The top's worst setup path was not looked at further, since it passes.
