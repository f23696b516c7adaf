Sign-off of release 1.3
=======================

The 1.3 top (layout of the build of ``a321027``, first full run) was signed off on its
ordinary configuration, signoff/nazca_ppc.toml of ``272cfac``, with the partition of
release 1.2 as its macro. Both levels ran whole, with ``--record`` and eight jobs, on the
working tree's build::

    signoff run signoff/nazca_ppc.toml --record -j 8
    signoff run signoff/ppc_partition_eco.toml --record -j 8

First top run
-------------

The first run of the top passed 29 checks and failed one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail ppc_partition: build/signoff/ppc_partition_eco/report.json says PASS, but changed since: rtl/ppc_top_call.v, rtl/ppc_top_drain.v, rtl/ppc_top_estimator.v, rtl/ppc_top_fifo.v, rtl/ppc_top_link.v
    SIGNOFF FAIL nazca_ppc (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

The partition's report came from its 1.2 sign-off, whose design holds every RTL file of
the block, the top's among them, so the top's new RTL made that report out of date. The
partition's layout did not change: the ECO stage, its GDS, views, DEF, netlist and
parasitics were rebuilt byte for byte equal to release 1.2's (record "First full top run
of release 1.3"). The fix was to run the partition's sign-off again, then the top's.

Partition
---------

``SIGNOFF PASS ppc_partition_eco: 30 passed`` (runs/signoff_ppc_partition_eco.txt). Its
recorded figures in runs/signoff.csv are unchanged from release 1.2.

Second top run
--------------

``SIGNOFF PASS nazca_ppc: 30 passed; not applicable: frozen, rebuilt, faults, record``
(runs/signoff_nazca_ppc.txt). The goals of the configuration passed (5 of 5, among them
``synth_cells`` and ``die_area_um2``), and the levels check read the new partition
report. Against the top of release 1.2 (the 1.1 layout, rows of runs/signoff.csv before
this release):

======================================  ==============  ==============
figure                                  release 1.2     release 1.3
======================================  ==============  ==============
standard cells, synthesis               23,498          19,963
registers                               8,803           6,835
die area, um2                           7.5064e6        7.1623e6
standard-cell area placed, um2          857,745         688,403
wire length, um                         4.081e6         3.718e6
timed endpoints                         40,118          32,140
setup, func, slow, ns                   +0.166          +0.139
hold, fast, ns                          +0.101          +0.103
setup, shift, slow, ns                  n/m             +0.744
power at the workload, mW               141.7           140.4
static IR drop at the workload          0.500%          0.496%
DRC, router violations                  0, 0            0, 0
======================================  ==============  ==============

Line coverage 98.9%, branch coverage 97.6%, mutants 26 of 30 and 16 of 20 in control:
the draw and its eight survivors are those of release 1.2 (record "Tests for the mutant
survivors"). The ``rtl`` check left 48 of 21,634 compare points, bits of the product
register of ``u_estimator.u_lq``, to 20,000 random cycles rather than a proof. That
product now multiplies the 8-bit ``a[1]`` (x_lag held as its intensity), and
``make equiv-units`` proved the synthesized top equal to its RTL.

Own checks and views
--------------------

Every own check of ``make signoff`` then ran on the same build and passed (4 threads)::

    CLOCK REPORT PASS                      insertion 3.628 ns, skew 0.715 ns
    SCAN SHIFT PASS: 27 chains of nazca_ppc, 1362 shift cycles
    FLAT TIMING PASS func slow / func fast / shift slow / shift fast
    PASS  ir_total 0.675% at 1.25 times the workload power, limit 2.0%
    POWER SOURCES PASS: the 12 sources of signoff/nazca_ppc.toml are the taps of build/top/power_taps.txt
    PARTITION XOR PASS: 0 of 56 layers differ
    ECO XOR PASS: partition: 14 of 50 layers differ, 0 of them below Metal1 or outside the allowed cells
    ECO EQUIV OLD PASS: the ECO netlist differs from the 1.1 RTL
    ECO BENCH OLD PASS: 135 call errors on the 1.1 RTL, BENCH FAIL (135 errors)
    PARTITION VIEW PASS: no view's slack lies more than 0.025 ns above the netlist's
    STRICT ANTENNA FAULT PASS: the strict deck marks the gate from Metal2 up, the kit's deck passes it
    STRICT ANTENNA PASS: 0 markers in 31 rules          (partition and top)
    VIEWS READBACK PASS

with ``make check-final`` (0 faults at each level), ``make equiv-units`` (three proofs,
each ``EQUIVALENT``) and ``make store-depths`` (4 of 4). Flat timing read the sign-off's
parasitics of both levels: func setup +0.138 ns (slow) and hold +0.003 ns (fast, at the
output ``call_data[27]``, against the 0 ns minimum budget of the neighbour), shift setup
+0.744 ns and hold +0.003 ns, 49,511 endpoints and none unconstrained. The flat fast
hold was +0.043 ns at 1.2; the top's own sign-off reads +0.103 ns on the same layout,
with the partition timed by its views.

Not run here
------------

- The planted faults of the own checks, which run only with ``--release``: those runs
  are made from a clean clone (record "make signoff from a clean clone").
