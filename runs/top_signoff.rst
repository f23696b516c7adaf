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
