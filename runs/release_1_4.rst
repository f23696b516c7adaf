Release 1.4 of the top
======================

Release 1.4 mends three faults of the top's RTL of release 1.3 and lays the top out
again on the partition of release 1.2, which stays as released. Every figure below was
measured on this machine from the commits named, on the build of the working tree.

Faults and their tests
----------------------

Each mend has a test that was run on the RTL before the mend and failed, and passes
after it.

=================================  ==============================  ==============================================  =================
fault                              test                            before the mend                                 after the mend
=================================  ==============================  ==============================================  =================
csr_ack after core_rst_n fell      bench ``+reset_sweep=all``      BENCH FAIL (20 errors), first "core reset       BENCH PASS
                                   (as specified: one reg_clk      52.20 ns into a write (step 36): acknowledged
                                   period of allowance)            at 459835.30 ns, while the core was in reset",
                                                                   the write lost (register reads 00000001)
partitions leave reset an edge     ``make reset-skew-variant``     BENCH FAIL (20 errors): EST_RESULT 00000000     BENCH PASS
apart                              (estimator case, u_part2's      for 00450016, ROW 0x20 14 for 2a, LEAD 0 for
                                   reset pin 5 ns late)            45, call 0x3009 base 0 for 2
top's W not passed on              ``make top-w6-variant`` (only   BENCH FAIL (20 errors), first call entry 177    BENCH PASS
                                   the top at W = 6, smoke case)   intensity 142 for 141
=================================  ==============================  ==============================================  =================

* The reset sweep is the bench of release 1.4 (``f29b36d``) on the RTL of 1.3. With the
  W and reset-release mends in but the bridge not yet mended (``c5e0b35``), it still
  failed ("core reset 81.20 ns into a write (step 56)"). After the bridge mend
  (``85f65c4``) it reports 214 accesses, 134 acknowledged before the reset, 0 after it
  and 80 never (held over the reset), and passes.
* The reset-skew variant copies the top's RTL with u_part2's reset pin 5 ns behind its
  driver (scripts/late_reset.py). The bench releases ``core_rst_n`` at a falling
  core_clk edge, 3.57 ns ahead of a rising one. On the RTL of 1.3 the estimator case
  passed with the pin 0 ns and 3 ns late and failed at 5 ns, where u_part2's own
  synchronizer took the release one edge after the others. After the mend the pin is
  driven from the top's synchronizer on a rising edge, and the run passes at 5 ns.
* The W variant at 1.3 built the partitions at their default W = 4 under a top at W = 6.

The mends (specification, Clocks and resets):

* ``u_core_reset`` releases ``core_rst_n`` for the whole core. Its output is the four
  partitions' reset pin, a core_clk path; the top's core logic waits behind a second
  pair of flops (``u_core_release``), so the top and the partitions leave reset on one
  edge, four core_clk edges after ``core_rst_n`` rises (two before). The test-mode
  bypass of every synchronizer stays.
* The register-port front end synchronizes ``core_rst_n`` on reg_clk
  (``u_bridge_reg.u_core_reset``), and that reset clears its synchronizers of the core's
  acknowledge and active levels as the core enters reset, as the core reset clears the
  levels themselves. WAIT then retries instead of acknowledging.
* The partitions take W from the top.

Constraints and crossing list: in functional mode the partitions' reset pins lost their
3.0 ns bound and hold exception and are timed against the recovery check of the
partition's views; shift mode, where the pins take the raw reset, keeps both. The
crossing entry of scheme "other" for ``u_part*.core_rst_n`` was removed, and the
crossing check found ``core_rst_n`` reaching only the two reset synchronizers' stages
(``u_core_reset``, ``u_bridge_reg.u_core_reset``).

The partition's sign-off bench
------------------------------

At partition level the top's RTL is part of the bench. The first partition sign-off on
the new RTL failed design ("4 overrides of the design's parameters", at the four
``ppc_partition #`` instances) and could not build its netlist benches (gatesim,
mutants, power, ir: "Parameter not found: 'W'"), since the partition's netlist has no
parameter. The partition's configurations now take a copy of the top's RTL with the
partitions at their default W (``make partition-bench``), which is written only where
the top's W equals the partition's; it stopped at W = 6 and on the RTL of 1.3.

Partition power
---------------

The partition's sign-off on the new sources measured 26.211 mW at the workload, where
release 1.2 recorded 25.664 mW, and failed the record check (2.1% against 2%). The 1.3
sources on this machine gave 25.664 mW (``signoff run --only power`` on a clone of
``0f05253`` with the same partition files), so the rise comes from the new sources. The
layout is the same; the SRAM share rose from 6.697 to 7.085 mW and combinational power
from 5.275 to 5.433 mW. Of the partition's pins in the activity files of the two
runs, 1,872 changed their toggle count by more than 2%. The largest are gates that
toggled 67.7 million times a second (a quarter of the clock pin's rate, a duty of 0.76) and
now stand still, and others the other way round, the rate of the slot wheel's phase.
The top and the partitions now leave reset two core_clk edges later against the bench's
stimulus, so the stream's slots reach the wheels at another phase. Which paths carry
the added SRAM activity was not traced. The bench's throughput and latency figures are
unchanged (1,000 clusters per 1,000 cycles, 23 cycles). The partition was signed off again with
``--record``.

Top layout
----------

The top was laid out once, from the floorplan to the filled GDS, on the build of the
working tree at ``bd345ef`` (synthesis 19,986 standard cells and 6,839 flops) and the
views of the 1.2 partition, with no setting of the flow changed. The later commits do
not change what the layout reads. The die (4,137.12 x 1,731.24 um), spine (317.52 um)
and grid are those of release 1.3, and ``make power-sources`` found the configuration's
12 sources on the grid stage's taps. The pins keep their edges, stretches and layers and
lie elsewhere within them. The ten core_clk chains hold 671 or 672 flops and the
reg_clk chain 128.

Worst slack in ns, functional mode, read as in the record "First full top run of
release 1.3" (the routed ECO on the sign-off's corner scaling):

=================================  ==========  =========  ==========  =========  =======
stage                              setup slow  hold slow  setup fast  hold fast  TNS
=================================  ==========  =========  ==========  =========  =======
global placement                   n/m         n/m        n/m         n/m        -4.50
clock tree                         -1.07       +0.03      n/m         n/m        -6.18
repair                             +0.764      +0.224     +2.345      +0.046     0
global route                       +0.523      +0.253     +2.498      +0.079     0
detailed route                     +0.444      +0.220     +2.568      +0.069     0
routed ECO, before its repair      -0.066      n/m        n/m         +0.036     n/m
final                              +0.554      +0.296     +2.530      +0.099     0
=================================  ==========  =========  ==========  =========  =======

n/m: not reported by that stage. Global routing left 229 tracks over the derated
capacity on 217 gcell edges, none short of physical tracks (262 on 244 in 1.3), and
detailed routing 0 markers. The routed ECO met the two setup misses and padded hold
(934 cells new or resized, 895 of them hold buffers, 1,672 nets routed again, 0
markers). The whole run took 7 min 29 s at eight threads. Filled GDS ``6669e773...``.

The partitions' reset pins, on the sign-off's parasitics (top sign-off through the
partition's views, and ``make flat-timing`` with both levels' netlists):

=======================================  ============  ===========  =========================
check                                    slow          fast         run
=======================================  ============  ===========  =========================
recovery at ``u_part*/core_rst_n``       +5.04 ns      +6.22 ns     view (slow), flat (fast)
recovery at the partitions'              +5.042 ns     +6.224 ns    flat timing, reset pins
synchronizers
removal at the partitions'               +1.018 ns     +0.365 ns    flat timing, reset pins
synchronizers
=======================================  ============  ===========  =========================

The partition's view carries no removal check on ``core_rst_n``, because the partition's
own constraints take no hold check from that pin, so the top's sign-off times recovery
there and flat timing alone times removal. The flat report gives it a row of its own.

Sign-off
--------

Both levels ran whole with ``--record`` on the working tree's build, the partition
first:

* Partition (``signoff run signoff/ppc_partition_eco.toml --record -j 5``, sources of
  ``8d404c4``): ``SIGNOFF PASS ppc_partition_eco: 30 passed``. Its figures are release
  1.2's but for power (26.211 mW, section Partition power).
* Top (``signoff run signoff/nazca_ppc.toml --record -j 7``): ``SIGNOFF PASS nazca_ppc:
  30 passed; not applicable: frozen, rebuilt, faults, record``. Setup +0.160 ns (func,
  slow) and +1.098 ns (shift, slow), hold +0.097 ns (fast), 143.3 mW and 0.558% IR drop
  at the workload, goals 5 of 5 (19,986 synthesized cells of at most 20,000). The
  crossing check passed with 5 items, the rtl check proved 6,791 of 6,839 registers'
  next states and left the same 48 compare points of ``u_estimator.u_lq`` to random
  runs, and the mutants were 26 of 30 and 16 of 20 with the same eight survivors.

The partition's first run on the new sources failed design, gatesim, mutants, power
and ir on the W override (section The partition's sign-off bench), its second failed
only the record check on power (section Partition power), and its third, with
``--record``, passed. A top run started after the partition's first run lost the
partition's report when the second began, and reported errors in drc, lvs, power and
ir ("there is no file build/signoff/ppc_partition_eco/report.json"). It was ended, and
the top was run again after the partition's third run.

Own checks
----------

On the same build, each run on its own: ``make top-clock-report`` (insertion 3.755 ns,
skew 0.740 ns; 3.628 and 0.715 in 1.3), ``scan-shift`` (27 chains, 1,362 shift cycles),
``check-final`` (top decap 5.41%, spares 1.34% with the farthest flop 146.70 um from an
unused spare, pin buffers within 24.33 um, longest routed pin wire 24.84 um),
``flat-timing`` (func +0.160/+0.024 ns, the hold at ``call_data[8]``; shift
+1.098/+0.024 ns), ``ir-total`` (0.752% at 1.25 times the workload power, 0.675% in 1.3),
``power-sources``, ``partition-xor`` (0 of 56 layers), ``eco-xor``, ``eco-equiv-old``,
``eco-bench-old-check``, ``store-depths`` (4 of 4). ``equiv-units`` failed first on the
top: the equivalence checker refused the synthesized netlist for the W now passed to
each partition instance, which it does not read on a box. Its rule now takes the
netlist as the layout takes it, without those parameters (``c94e4c7``), and the top was
proved equal to the RTL.
``partition-view-check`` passed (no view's slack more than 0.025 ns above the netlist's),
``strict-antenna-fault`` caught its bad input (12 markers where the kit's deck finds 0),
and ``strict-antenna`` found 0 markers in 31 rules at both levels.

``make views`` wrote the hand-off views from both sign-offs, and ``make views-check``
gave VIEWS READBACK PASS: every port's slack in the Liberty models within 0.025 ns of
the sign-off's at the slow and fast corners (largest difference 0.0229 ns,
``in_data[63]``, slow hold), largest signal input 8.04 fF.

The merged, filled top (``make merged-drc``, ``make merged-lvs``) is in the record
"Merged top: the kit's full deck and LVS", section Release 1.4.

CI
--

``make ci`` on a clean clone of ``87b72df`` stopped at ``ci-early``: the top's early
sign-off reads the synthesized netlist, and the timer's netlist reader refused the W on
the first partition instance. The early run now reads the netlist as the layout takes it
(``8f0e634``), and ``make ci`` then passed on clones of ``8f0e634`` (12 min 35 s) and
``1d55811`` (12 min 47 s), the late-reset and W = 6 variants among its runs.

Pictures
--------

doc/images/nazca_ppc_top.png (``make picture-readme``), nazca_ppc_placed.png and
nazca_ppc_routed.png are drawn from the 1.4 top of the build of ``bd345ef`` (placed DEF
and final DEF). The partition's pictures are those of its unchanged layout.
