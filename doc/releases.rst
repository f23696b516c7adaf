Releases
========

A release is a commit of the main branch. Its build is made from a clean clone of that
commit with an empty build folder, by ``make signoff`` and ``make views``, and its
read-back and the sign-off's release runs at both levels are recorded in the run record
"make signoff from a clean clone". The repository carries no tags, so a release is named
by its commit alone.

A release holds the RTL, the reference model and the self-checking testbench with its
cases, the constraints of both modes, the sign-off configuration of each level, the
scripts of every build step of both levels with the partition pin order, the own checks,
the hand-off views' scripts, doc/ and runs/. No built file is committed, since
``make signoff`` and ``make views`` rebuild every view and result from the checkout and
the installed tools.

=======  ===========  ============================================================
release  commit       record
=======  ===========  ============================================================
1.5      ``9179b94``  run record "make signoff from a clean clone", section Release 1.5
1.4      ``f3fc8d6``  run record "make signoff from a clean clone", section Release 1.4
1.3      ``922187d``  run record "make signoff from a clean clone", section Release 1.3
1.2      ``1212a8f``  run record "make signoff from a clean clone", section Release 1.2
1.1      ``2aee65c``  run record "make signoff from a clean clone", section Release 1.1
1.0      ``1718dcc``  run record "make signoff from a clean clone", section Release 1.0
=======  ===========  ============================================================

Main builds release 1.5: the partition of release 1.2 and a new top, checked by
``make signoff``, ``make views``, ``make views-check`` and ``signoff run --release`` on
signoff/ppc_partition_eco.toml and signoff/nazca_ppc.toml. The top of release
1.2 was the 1.1 top with the ECO partition in its GDS, and main no longer builds it, so
releases 1.1 and 1.2 are rebuilt from their own commits. In a clean clone of the
repository with an empty build folder, release 1.2 is rebuilt and checked by::

    git checkout 1212a8f
    make signoff
    make views
    make views-check
    signoff run signoff/ppc_partition_eco.toml --release
    signoff run signoff/nazca_ppc_eco.toml --release

Its ``make signoff`` rebuilds release 1.1 of both levels, stops unless both GDS files
equal the released digests, applies the ECO and signs off both levels on their ECO
configurations. At release 1.1, ``make signoff`` builds both levels to GDS from their
sources and signs them off on their own configurations::

    git checkout 2aee65c
    make signoff
    make views
    make views-check
    signoff run signoff/ppc_partition.toml --release
    signoff run signoff/nazca_ppc.toml --release

Release 1.5
-----------

Release 1.5 (``9179b94``) mends the register-port front end of release 1.4, where a core
reset within a nanosecond of a reg_clk edge could hang the port, perform a write mixed
from two accesses, or acknowledge a write and perform it again after the reset (run
record "Release 1.5 of the top"). What changes against release 1.4:

* Register port. ``core_rst_n`` clears only the first stages of the front end's
  synchronizers of the core's acknowledge and active levels. ``csr_ack`` alone reads the
  core reset and decides between acknowledging and holding an access, and the state
  follows it one edge later (``58000cd``, ``10e8afc``). ``make frontend-sweep`` sweeps
  the fall of ``core_rst_n`` in 10 ps steps through a write and a read of the front end's
  netlist with its cell delays, and every trial ends in an outcome that the interface
  allows. ``make frontend-sweep-old`` runs it on release 1.4's front end, which fails in
  289 of 28,002 trials (``218631d``). Both run in ``make ci``.
* The top synthesizes to 19,992 standard cells and 6,839 flops (19,986 in 1.4).
* The layout's ECO stage repairs the core_clk outputs for 0.1 ns more hold than their
  budgets, since flat timing of both levels takes their reference inside a partition
  (``0091a0c``). The first layout of the mended RTL met its sign-off but missed flat hold
  at ``call_data[19]`` by 0.005 ns.
* The top is laid out anew on the die, spine and grid of release 1.3 (build of
  ``0091a0c``, filled GDS ``2ff6a075...``). The partition is release 1.2's, and the
  build's ECO partition GDS is ``da5880d9...`` again.

Both levels are signed off on the working tree's build with ``--record``. The
partition's sign-off, whose bench is the top's RTL, gave SIGNOFF PASS with 30 checks and
the figures of release 1.4. The top gave SIGNOFF PASS with 30 checks: setup +0.190 ns
(func, slow) and +0.691 ns (shift, slow), hold +0.098 ns (fast), 143.3 mW and 0.506% IR
drop at the workload, goals 5 of 5. Every own check passed on that build: flat timing
func +0.190/+0.083 ns, shift +0.692/+0.083 ns, removal at the partitions' synchronizers
+0.449 ns (fast), ``make ir-total`` 0.687%, strict antenna 0 markers at both levels.

A clean clone of ``9179b94`` ran ``make signoff`` (2 h 3 min): the same GDS digests,
both levels SIGNOFF PASS with the recorded figures compared, every own check passed.
``make views`` and ``make views-check`` passed there (largest difference 0.0082 ns), and
``signoff run --release`` gave SIGNOFF PASS at both levels, 32 checks each, with 3 of 3
and 8 of 8 planted faults caught (run record "make signoff from a clean clone", section
Release 1.5). The commits after ``9179b94`` change documents, run records, the text of
one pending row and CI's package list, which ``make signoff`` does not run. On the
merged, filled 1.5 GDS the kit's full deck found only the kit SRAM's 16,384
``metal1_pin_Offgrid`` markers, which stay in signoff/pending, and the LVS with the
partitions' contents matched.

The weaknesses that stay listed are in the README (Open items).

Release 1.4
-----------

Release 1.4 (``f3fc8d6``) mends three faults of the top's RTL of release 1.3, each with
a test that failed on the 1.3 RTL and passes on 1.4 (run record "Release 1.4 of the
top"). What changes against release 1.3:

* Register port. The front end synchronizes ``core_rst_n`` on reg_clk, and that reset
  clears its synchronizers of the core's acknowledge and active levels as the core
  enters reset, so an access that the reset undid is retried after it and never
  acknowledged during it (``85f65c4``). The bench's reset sweep takes one reg_clk
  period of allowance, as the specification's copy of the bench now does (``f29b36d``),
  and failed on the 1.3 RTL.
* Core reset. The partitions' reset pins are driven from the top's synchronizer, a
  core_clk path with the recovery check of the partition's views, and the top's core
  logic waits behind a second pair of flops, so the top and the four partitions leave
  reset on one edge, four core_clk edges after ``core_rst_n`` rises (``c5e0b35``).
  Before, each partition synchronized the raw pin, and ``make reset-skew-variant``
  shows the estimator's failure when one partition leaves reset an edge late. The
  functional constraints time the pins as a core_clk path, and the crossing list lost
  its entry for them (``bd345ef``).
* W. The partitions take W from the top (``07418ee``); ``make top-w6-variant`` builds
  the top alone at W = 6. The partition's sign-off takes the top's RTL as its bench
  with the partitions at their default W (``make partition-bench``, ``8d404c4``), and
  ``make equiv-units`` takes the top's netlist as the layout does, without W on the
  partition instances (``c94e4c7``).
* The top is laid out anew on the die, spine and grid of release 1.3 (build of
  ``bd345ef``, filled GDS ``6669e773...``): 19,986 synthesized cells and 6,839 flops,
  ten core_clk chains of 671 or 672 flops. The partition is release 1.2's; the build's
  ECO partition GDS is ``da5880d9...`` again.

Both levels are signed off on the working tree's build with ``--record`` (sources of
``8d404c4``). The partition gave SIGNOFF PASS with 30 checks on its third run: the first
failed on the W override of its bench, and the second only on the record of power,
26.211 mW at the workload against 25.664 mW, which the 1.3 sources still give on the
same partition files. The top gave SIGNOFF PASS with 30 checks: setup +0.160 ns (func,
slow) and +1.098 ns (shift, slow), hold +0.097 ns (fast), 143.3 mW and 0.558% IR drop
at the workload, goals 5 of 5. Every own check passed on that build: flat timing func
+0.160/+0.024 ns (hold at ``call_data[8]``), shift +1.098/+0.024 ns, removal at the
partitions' synchronizers +0.365 ns (fast), ``make ir-total`` 0.752%. ``make views``
and ``make views-check`` passed (every port within 0.025 ns of the sign-off's). On the
merged, filled 1.4 GDS the kit's full deck with its extra rules found only the kit
SRAM's 16,384 ``metal1_pin_Offgrid`` markers, which stay in signoff/pending, and the LVS
with the partitions' contents matched.

A clean clone of ``87b72df`` ran ``make signoff`` (1 h 48 min): the same GDS digests,
both levels SIGNOFF PASS with the recorded figures compared, every own check passed.
``make views`` and ``make views-check`` passed there, and ``signoff run --release``
gave SIGNOFF PASS at both levels, 32 checks each, with 3 of 3 and 8 of 8 planted faults
caught (run record "make signoff from a clean clone", section Release 1.4). The commits
after ``87b72df`` change documents, run records, the text of one pending row and the
rule of CI's early top run, which ``make signoff`` does not run.

The weaknesses that stay listed are in the README (Open items).

Release 1.3
-----------

Release 1.3 (``922187d``) recovers area at the top. Its clean-clone build was made from
``2964f57``, and the commits between change only documents, run records and the text of
one pending row. What changes against release 1.2:

* The top's stores are sized from their worst-case occupancy (specification, Links
  between the top and a partition): drain FIFOs of 3 records with ready below 2, call
  credits and call FIFOs of 5, and ``x_lag`` held as its 8-bit intensity (``00a36d0``).
  The top synthesizes to 19,963 standard cells and 6,835 flops, where release 1.2 had
  23,498 and 8,803 (run record "Top area recovery"). ``make store-depths`` shows that
  each store one smaller fails its run.
* The spine is sized from the top's own units as before, so it comes down from
  400.68 um to 317.52 um, and the die from 4,137.12 x 1,814.40 um (7.5064e6 um2) to
  4,137.12 x 1,731.24 um (7.1623e6 um2).
* The top's TopMetal2 grid lays its pairs from each partition row's outer die edge at
  the partitions' pitch of 51.06 um and closes in the spine with one gap, so that every
  pair stays in the rows that the partition's fill leaves for it (``a321027``). The die
  takes 34 pairs. The north taps and the drop analysis's sources follow the die's north
  edge, and ``make power-sources`` holds the configuration's sources to the taps that
  the grid stage drew (run record "Top floorplan and grid of release 1.3").
* The top is laid out anew from the floorplan to the filled GDS on the views of the 1.2
  partition (run record "First full top run of release 1.3"). Its ten core_clk chains
  hold 670 or 671 flops, so a pattern takes 850 shift cycles, set by the partition
  chains (868 in release 1.2).
* The partition is release 1.2's as it stands. ``make signoff`` rebuilds the 1.1
  partition from its unchanged sources, stops unless its GDS equals the released digest
  (eco/release_1_1.sha256 now holds the partition's line alone), and applies the
  metal-only ECO. In the build of ``a321027`` the ECO partition's GDS (``da5880d9...``),
  views, DEF, netlist and parasitics came out equal to release 1.2's.
* The top is signed off with its ordinary configuration (signoff/nazca_ppc.toml), with
  the ECO partition as its macro and goals of at most 20,000 synthesized cells and a die
  of at most 7.30e6 um2. Its design holds release 1.2's bench on the patched partition
  RTL and the resized top RTL.
* The 1.2 top's configuration, its stand-ins for the frozen check and the ``tool:`` rows
  that they covered are gone from main. The own checks run on the ECO partition and the
  new top under their plain names (``make check-final``, ``scan-shift``,
  ``flat-timing``, ``top-clock-report``, ``ir-total``, ``partition-xor``,
  ``equiv-units``, ``partition-view-check``).

Both levels are signed off on the working tree's build of ``a321027``, with the
configuration of ``2964f57`` and ``--record`` (run record "Sign-off of release 1.3").
The top's first run passed 29 checks and failed only ``levels``, because the
partition's sign-off report predated the top's RTL change and listed the top's RTL
files as changed since. The partition's sign-off was then run again and gave SIGNOFF
PASS with 30 checks, its recorded figures unchanged from release 1.2. The top's second
run gave SIGNOFF PASS with 30 checks, goals 5 of 5, and the same figures as the first:
setup +0.139 ns (func, slow) and +0.744 ns (shift, slow), hold +0.103 ns (fast),
140.4 mW and 0.496% IR drop at the workload.

Every own check of ``make signoff`` passed on that build. Flat timing across both
levels gave setup +0.138 ns and hold +0.003 ns (fast, ``call_data[27]``) in func, and
+0.744 ns and +0.003 ns in shift. ``make ir-total`` gave 0.675% at 1.25 times the
workload power, ``make partition-xor`` found 0 of 56 layers different, ``make
equiv-units`` proved both synthesized netlists and the routed partition equal to their
RTL, and the strict antenna check found 0 markers at both levels. ``make views`` wrote
the hand-off views after both sign-offs, and ``make views-check`` read them back with
every port's slack within 0.025 ns of the sign-off's at the slow and fast corners. The
own checks and views of 1.3 are recorded in the run record "Sign-off of release 1.3".

On the merged, filled 1.3 top GDS (``4093c2fd...``) the kit's full deck with its extra
rules found only the kit SRAM's 16,384 ``metal1_pin_Offgrid`` markers, which stay in
signoff/pending, and the LVS with the partitions' contents matched.

A clean clone of ``2964f57`` ran ``make signoff`` (1 h 40 min): the same GDS digests, both
levels SIGNOFF PASS with the recorded figures compared, every own check passed. ``make
views`` and ``make views-check`` passed there, and ``signoff run --release`` gave SIGNOFF
PASS at both levels, 32 checks each, with 3 of 3 and 8 of 8 planted faults caught (run
record "make signoff from a clean clone", section Release 1.3). The commits after
``2964f57`` change only documents, run records and the text of one pending row.

The weaknesses that stay listed are in the README (Open items).

Release 1.2
-----------

What changed against release 1.1:

* A call whose intensity field is 0 (0 < ``x1`` < 16) carries quality 0 (specification,
  Release 1.2; interface specification, Call word). Nothing else in the function, the
  call word's format or the latency changes.
* The change is a metal-only ECO of release 1.1's final partition database on nine
  spare gates (eco/partition_eco.tcl): no cell is added, removed, moved or resized, and
  no layer below Metal1 differs from 1.1 in either level's GDS. The top's layout is
  1.1's, with the ECO partition in its GDS; the partition's abstract is unchanged.
* The sources of 1.1 are unchanged. The RTL, model and bench changes are patches in
  eco/, which make applies to a copy; ``make signoff`` rebuilds 1.1, checks its GDS
  files against eco/release_1_1.sha256 and only then runs the ECO.
* Each level has an ECO sign-off configuration (signoff/ppc_partition_eco.toml,
  signoff/nazca_ppc_eco.toml) with the locked limits, a ``[frozen]`` table and goals of
  no cell change.
* ``make merged-drc`` and ``make merged-lvs`` run the kit's full deck with its extra
  rules and an LVS with the partitions' contents on the merged, filled top.

Open at release 1.2: the top's frozen check and the goals that read its figures, on
``tool:`` rows of signoff/pending (the check refuses a start equal to the final layout,
which the 1.2 top's is by design); ``make eco-top-frozen`` and ``make eco-xor`` stand in.
The top's verdict is therefore SIGNOFF OPEN, and release 1.2 is not signed off for
hand-off by the sign-off command. The weaknesses that stay listed are in the README
(Open items).

After the release commit, ``make strict-antenna`` (the kit's antenna deck made stricter,
each metal counted until a diode joins it) was added to ``make signoff`` and run on the
release's GDS files, in the working tree and in the release clone: 0 markers at both
levels (run record "Strict antenna check of release 1.2"). The design files and GDS of
release 1.2 are unchanged by it.

Release 1.1
-----------

What changed against release 1.0:

* The top has a fixed ``sg13g2_buf_4`` beside every signal pin, as the only load of an
  input and the only driver of an output, and each clock pin drives its tree's root
  buffer beside the pin (specification, section Pin buffers). The centre channel keeps
  eight rows at the north and south die edges for the register port and test pins'
  buffers. The largest input pin capacitance fell from 200.3 fF (``scan_in[9]``) to
  8.25 fF (``csr_wdata[30]``) at the slow corner.
* The top's flow has an ECO stage that repairs setup and hold on the routed wires, with
  the extraction scaled as the sign-off scales it.
* The partition's timing views are written from parasitics with the kit's via
  resistance and the sign-off's corner scaling. The 44 ps between the slow view and the
  netlist at ``scan_in[9]`` are gone, and ``make partition-view-check`` holds every
  partition port within 25 ps.
* The views' read-back passes at every corner with its 25 ps bound (8.6 ps at most). It
  also holds every LEF pin to its buffer in the netlist (antenna gate or diffusion area,
  stub) and every input's capacitance to 10 fF.
* ``make equiv-units`` proves each level's synthesized netlist equal to the RTL, which
  closes the compare points that the sign-off's ``rtl`` check left to random simulation.
  It is part of ``make signoff``.
* The RTL, the partition's layout and the locked limits are unchanged.

Open at release 1.1: signoff/pending is empty. The weaknesses that stay listed are in
the README (Open items): the kit SRAM's offgrid markers, the partition's Activ margin,
the views' residual 20 ps from the extractor, and the checks not run (the merged GDS's
LVS with the partitions' contents, the deck's extra rules on the merged top).

Release 1.0
-----------

The first release, with both levels signed off and one own check missed: the views'
read-back on ``scan_in[9]`` at the slow corner. Its README held the block back from
hand-off on that miss. Release 1.0 still builds from its commit: on the day of release
1.1 a clean clone of ``1718dcc`` rebuilt its filled GDS files with the SHA-256 recorded
at release 1.0 (run record "make signoff from a clean clone", section
Release 1.0 rebuilt again).
