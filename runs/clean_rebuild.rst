make signoff from a clean clone
===============================

A clean clone of ``ef3deb7`` with an empty build folder ran ``make signoff`` beside the
runs in the working tree, to show that one command rebuilds every result from committed
files.

What it gave
------------

The partition came out byte for byte as in the working tree: every stage's database,
the final DEF, netlist, parasitics, filled GDS and the three timing views had the same
SHA-256. Its sign-off passed every check of the layout and failed only ``record``, since
the committed runs/signoff.csv held the figures of an older build at that time::

    FAIL  record       15 of 17 items passed, 0 s
            fail max_delays_ns: 4, recorded as 7 (within 0.14)
            fail wire_length_um: 1.1926e+06, recorded as 1.2591e+06 (within 2.52e+04)

The top did not match. Its floorplan database already differed, and its sign-off failed
electrical, slack and lvs::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst u_part1/core_clk 1.092 ns (at most 0.5952), u_part2/core_clk 1.085 ns (at most 0.5952)
    FAIL  slack        41 of 45 items passed
            fail hold/func/fast_1p32V_m40C: -0.001598 ns (at least 0), in_data[51] to u_intake.skid_data[51]$_DFF_P_/D; 2 of 18600 endpoints miss, by 0.001931 ns in all
    FAIL  lvs          8 of 10 items passed
            fail macro/ppc_partition: 354 faults at the macro's edge: a wire touches its inner Metal1 at (3216.00, 1109.64), ...
            fail shorts: 64 shorts: test_mode [_15999_/S (1772.40, 962.01)] with net2873 [antenna_874/A (3085.68, 712.53)], ...

The run was stopped during the top's DRC.

Cause
-----

The top's make include chooses between two sources of the partition views when make
reads it: copies of the routed partition's views if the routed DEF and views exist, and
otherwise abstracts of the placed partition (which ``make ci`` uses to place the top
early). In a clean clone nothing is routed when ``make signoff`` starts, so the top was
laid out on the placed partition's abstract (a LEF of 87,904 bytes against 443,075 for
the routed one's, without its antenna values) and its timing views, although the routed
partition was built by the same make. The working tree had the routed views from
earlier runs, which hid the fault. The top's wires then met the routed partition's
Metal1 in the merged GDS. How each slew and hold miss follows from the placed views was
not traced.

Fix
---

``make top-gds`` (``99020d1``) runs ``make partition-final`` and then the top in two
makes, so that the second reads the routed views; ``make signoff`` and ``make views``
call it that way. The top's GDS merge now stops unless the top's partition abstract is
the routed partition's LEF. That guard was seen to fail on the clean clone's bad views
(routed LEF put in a folder of its own, the merged GDS removed)::

    top GDS: the top was built on   views of the placed partition, not the routed one's: run make top-gds
    make: *** [flow/top/top.mk:193: build/top/final/nazca_ppc_merged.gds] Error 1

Second clean clone, 99020d1
---------------------------

A clean clone of ``99020d1`` with an empty build folder then ran ``make signoff`` again.
The top was built in the second make on copies of the routed partition's views. Both
levels' final DEFs and filled GDS files came out with the same SHA-256 as those that the
working tree's passing runs signed off (top DEF ``79ec03da...``, top GDS
``70b7910b...``). The partition's sign-off in that clone gave::

    SIGNOFF PASS ppc_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's sign-off in that clone passed 30 checks, drc (4,246 s on 4 cores) and lvs
among them, with the same figures as the working tree's passing run, and failed only
``record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nazca_ppc: run once with --record, and commit it
    SIGNOFF FAIL nazca_ppc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The clone was taken before the top's row was committed (``930f006``), so its record
check had nothing to compare. The own checks that ``make signoff`` runs after the two
sign-offs all passed there: clock report, scan shift of both levels (4 and 21 chains),
the final checks (0 faults at each level), flat timing in all four sessions on the
sign-off's parasitics, and ``ir-total`` (0.669%). ``make signoff`` exited non-zero
because of the top's record check alone. A clean clone taken after ``930f006`` was not
run through ``make signoff`` again: it takes about two hours here.

Release 1.0, clean clone of 1718dcc
-----------------------------------

A clean clone of ``1718dcc``, whose run table held both levels' rows of the layout built
from ``0121975``, ran with an empty build folder::

    make signoff THREADS=4 SIGNOFF_JOBS=12     75 min 48 s
    make views THREADS=4                       31 s
    make -j3 views-check                       2 min 17 s
    signoff run signoff/ppc_partition.toml --release -j 4 --out build/signoff/release_partition   16 min 19 s
    signoff run signoff/nazca_ppc.toml --release -j 12 --out build/signoff/release_top            24 min 43 s

The partition's release run went on beside the top's sign-off inside ``make signoff``,
and the top's release run started after ``make signoff`` had ended. Both levels' final
DEFs and filled GDS files, the partition's timing views and every hand-off view but the
SPEF files came out with the same SHA-256 as in the working tree (partition GDS
``70804de7...``, top GDS ``0115d6d3...``). The SPEF files differ in their ``*DATE`` line
alone. ``make signoff`` exited 0::

    SIGNOFF PASS ppc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nazca_ppc: 31 passed; not applicable: frozen, rebuilt, faults
    CLOCK REPORT PASS
    SCAN SHIFT PASS: 4 chains of ppc_partition, 1362 shift cycles
    SCAN SHIFT PASS: 27 chains of nazca_ppc, 1380 shift cycles
    FLAT TIMING PASS func slow
    FLAT TIMING PASS func fast
    FLAT TIMING PASS shift slow
    FLAT TIMING PASS shift fast
    PASS  ir_total 0.682% at 1.25 times the workload power, limit 2.0%
    PARTITION XOR PASS: 0 of 56 layers differ

The record check of each sign-off compared 17 figures with the committed rows and passed.
The final checks passed at both levels with the figures of the working tree (reach
139.08 um and 148.86 um, decap 5.50% and 5.48%, top wires at most 0.52 um inside a
partition). Flat timing gave setup +0.357 ns and hold +0.044 ns (func, fast hold), and
the clock report 3.602 ns of insertion and 0.728 ns of skew.

The release runs (log excerpts ``runs/release_ppc_partition.txt`` and
``runs/release_nazca_ppc.txt``)::

    PASS  faults       1 of 1 items passed, 6 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ppc_partition: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  faults       7 of 7 items passed, 56 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nazca_ppc: 32 passed; not applicable: frozen, rebuilt

Every planted fault of the own checks was caught: an open scan link in the partition,
and at the top a resistive and a detached clock pin, crossed scan inputs, missing spare
groups, a cut clock period, a resistive partition clock pin and raised drops.

``make views-check`` on the clone's views gave the same result as in the working tree,
the miss on ``scan_in[9]`` at the slow corner (record "Hand-off views and their
read-back"), and passed its other checks. The manifest names ``1718dcc`` with a clean
tree.

The commits after ``1718dcc`` up to the work of release 1.1 change records and documents
alone. A tag made in the working copy then did not reach the landed repository, so
releases are named by their commit in the release list (doc/releases.rst).

Release 1.0 rebuilt again
~~~~~~~~~~~~~~~~~~~~~~~~~

On the day of release 1.1, a clean clone of ``1718dcc`` with an empty build folder ran
``make top-gds THREADS=4`` in 20 min 16 s (8.7 GB at most). Its filled GDS files came out
with the SHA-256 recorded above (top ``0115d6d3...``, partition ``70804de7...``), so
release 1.0 still builds from its commit with the installed tools. No sign-off was run on
that clone.

Release 1.1, clean clone of 2aee65c
-----------------------------------

A clean clone of ``2aee65c``, whose run table held both levels' rows of the buffered
layout, ran with an empty build folder::

    make signoff THREADS=4 SIGNOFF_JOBS=12     83 min 56 s, 10.0 GB at most
    make views THREADS=4
    make -j3 views-check THREADS=4
    signoff run signoff/ppc_partition.toml --release -j 4 --out build/signoff/release_partition   15 min 51 s
    signoff run signoff/nazca_ppc.toml --release -j 12 --out build/signoff/release_top            28 min 9 s

The partition's release run went on beside the top's sign-off inside ``make signoff``,
and the top's release run started after ``make signoff`` had ended. The top's final DEF
(``d00d0a70...``), both filled GDS files (top ``020ed6259f1c...``, and partition
``70804de7...`` as in release 1.0), the partition's timing views and the
hand-off views we compared (GDS, LEF, slow Liberty, netlist, functional constraints)
came out with the same SHA-256 as in the working tree. ``make signoff`` exited 0::

    SIGNOFF PASS ppc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nazca_ppc: 31 passed; not applicable: frozen, rebuilt, faults
    CLOCK REPORT PASS
    SCAN SHIFT PASS: 4 chains of ppc_partition, 1362 shift cycles
    SCAN SHIFT PASS: 27 chains of nazca_ppc, 1380 shift cycles
    check_final: partition 0 faults
    check_final: top 0 faults
    FLAT TIMING PASS func slow
    FLAT TIMING PASS func fast
    FLAT TIMING PASS shift slow
    FLAT TIMING PASS shift fast
    PASS  ir_total 0.680% at 1.25 times the workload power, limit 2.0%
    PARTITION XOR PASS: 0 of 56 layers differ
    Verdict: EQUIVALENT (exit 0) ... (partition, then top)
    PARTITION VIEW PASS: no view's slack lies more than 0.025 ns above the netlist's

Each sign-off's record check compared its figures with the committed rows and passed.
The own checks gave the figures of the working tree: insertion 3.749 ns and skew
0.719 ns, flat setup +0.167 ns and hold +0.014 ns (func, fast hold), pin buffers within
20.97 um and stubs within 22.74 um.

``make views`` wrote the views with a manifest that names ``2aee65c`` with a clean tree,
and ``make -j3 views-check`` passed, with the same largest difference as in the working
tree (8.6 ps, ``drain_data[118]``, slow setup) and the largest signal input at 8.25 fF::

    VIEWS READBACK PASS

The release runs (log excerpts ``runs/release_ppc_partition.txt`` and
``runs/release_nazca_ppc.txt``)::

    PASS  faults       1 of 1 items passed, 7 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ppc_partition: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  faults       8 of 8 items passed, 85 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nazca_ppc: 32 passed; not applicable: frozen, rebuilt

Every planted fault of the own checks was caught: the open scan link in the partition,
and at the top the seven of release 1.0 and the pin buffer moved 300 um into the spine
(``make check-final``). Release 1.1 is signed off for hand-off from its commit.

Release 1.2, clean clone of 63e0c13, brought to 1212a8f
-------------------------------------------------------

A clean clone of ``63e0c13`` ran with an empty build folder::

    make signoff THREADS=4 SIGNOFF_JOBS=8      115 min 6 s
    signoff run signoff/ppc_partition_eco.toml --release -j 4 --out build/signoff/release_partition   19 min 43 s
    signoff run signoff/nazca_ppc_eco.toml --release -j 6 --out build/signoff/release_top
    make views THREADS=4                       35 s
    make -j3 views-check THREADS=4             2 min 44 s

Two faults of our own came to light during the run, and the clone was brought forward by
a fast-forward to take each fix, so the runs above are of more than one commit:

- The 1.2 top GDS was written with timestamps (the option's name was mistyped in
  scripts/replace_cell.py), so the clone's top GDS differed from the working tree's in
  the dates of its headers alone. ``b618fdb`` mends it. The clone was brought to that
  commit and its top GDS written again (``make build/eco/top/final/nazca_ppc.gds``)
  while its partition sign-off was still running, before the top's sign-off started;
  no other script changed between the two commits.
- Two planted faults of the top could not run their command in the fault's copy: it
  read the sign-off's parasitics, which the copy does not hold (``870bee8`` moved them
  to the flow's extraction), and then, with the cut period, make started the top's
  layout again from the constraints (``1212a8f`` tells make to take the final files as
  they stand). The clone was brought to ``870bee8`` after ``make signoff`` had ended,
  and to ``1212a8f`` for a third release run of the top.

Inside ``make signoff`` the 1.1 GDS files came out with the released digests (``ECO BASE
PASS``), and the ECO stage, the partition's GDS (``da5880d9...``), its DEF and the top's
GDS after the fix (``6347735d...``) came out with the same SHA-256 as in the working
tree. ``make signoff`` exited 0::

    SIGNOFF PASS ppc_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN nazca_ppc_eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults
    CLOCK REPORT PASS                         (insertion 3.750 ns, skew 0.719 ns)
    SCAN SHIFT PASS: 4 chains of ppc_partition, 1362 shift cycles
    SCAN SHIFT PASS: 27 chains of nazca_ppc, 1380 shift cycles
    check_final: partition 0 faults
    check_final: top 0 faults
    FLAT TIMING PASS func slow / func fast / shift slow / shift fast
    PASS  ir_total 0.680% at 1.25 times the workload power, limit 2.0%
    PARTITION XOR PASS: 0 of 56 layers differ
    ECO XOR PASS: partition: 14 of 50 layers differ, 0 of them below Metal1 or outside the allowed cells
    ECO XOR PASS: top: 14 of 56 layers differ, 0 of them below Metal1 or outside the allowed cells
    ECO TOP FROZEN PASS: the 1.2 top's DEF, netlist and parasitics equal release 1.1's
    Verdict: EQUIVALENT (exit 0) ... (partition and top synthesis, routed partition)
    ECO EQUIV OLD PASS: the ECO netlist differs from the 1.1 RTL
    ECO BENCH OLD PASS: 135 call errors on the 1.1 RTL, BENCH FAIL (135 errors)
    PARTITION VIEW PASS: no view's slack lies more than 0.025 ns above the netlist's

Both sign-offs' record checks compared 17 figures with the committed rows and passed.
The top's sign-off is open on its frozen check and goals, the ``tool:`` rows of
signoff/pending (README, Open items).

The release runs::

    PASS  faults       3 of 3 items passed, 82 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ppc_partition_eco: 32 passed; not applicable: rebuilt, levels

    FAIL  faults       7 of 8 items passed, 87 s      (core_period_cut: the command exited with 2)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL nazca_ppc_eco (not signed off): 30 passed; failed: frozen, goals, faults; not applicable: rebuilt

The partition's three planted faults were caught (the changed base, the used spares and
the open scan link). At the top a release lets nothing stay open, so the frozen check
and its goals fail there; of the eight faults, seven were caught and the cut period's
command failed as described above.

A third release run of the top, on ``1212a8f`` (30 min)::

    PASS  drc          3 of 3 items passed, 1710 s
    PASS  faults       8 of 8 items passed, 78 s
    SIGNOFF FAIL nazca_ppc_eco (not signed off): 31 passed; failed: frozen, goals; not applicable: rebuilt

Every planted fault of the top was caught, the cut period among them. The run fails only
on the frozen check and its goals, the ``tool:`` rows, which a release run does not let
stand open.

``make views`` wrote the views with a manifest that names ``870bee8`` with a clean tree,
from the ECO sign-offs (the top's OPEN), and ``make -j3 views-check`` passed with the
largest difference at 8.6 ps (``drain_data[118]``, slow setup)::

    VIEWS READBACK PASS

The hand-off LEF, slow Liberty, netlist and functional constraints came out with the
same SHA-256 as in the working tree, and the GDS as the fixed top GDS.

The strict antenna check (record "Strict antenna check of release 1.2") came after the
release commit. The same clone, fast-forwarded to ``102e494`` with its build kept, ran
``make strict-antenna-fault strict-antenna THREADS=8`` on the release GDS files::

    STRICT ANTENNA FAULT PASS: the strict deck marks the gate from Metal2 up, the kit's deck passes it
    da5880d9...  ppc_partition.gds   6 min 17 s   STRICT ANTENNA PASS: 0 markers in 31 rules
    6347735d...  nazca_ppc.gds      24 min 27 s   STRICT ANTENNA PASS: 0 markers in 31 rules

Release 1.5, clean clone of 9179b94
-----------------------------------

A clean clone of ``9179b94`` with an empty build folder ran ``make signoff THREADS=6
SIGNOFF_JOBS=6`` beside the working tree's merged checks and release runs (2 h 3 min).
It rebuilt the 1.1 partition, whose GDS matched the released digest, applied the 1.2 ECO
and laid the 1.5 top out. The ECO partition's GDS (``da5880d9...``) and the top's filled
GDS (``2ff6a075...``) came out with the working tree's digests, and the top's
synthesized netlist equals the working tree's. Both sign-offs passed with the recorded
figures compared::

    SIGNOFF PASS ppc_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nazca_ppc: 31 passed; not applicable: frozen, rebuilt, faults

Every own check of the target passed and the target wrote no failed step (``make
signoff exit 0``). ``make views`` and ``make views-check`` then passed (``VIEWS READBACK
PASS``, 15 views matching their manifest, largest difference 0.0082 ns at
``scan_out[19]``, slow setup).

The release runs of both levels, in the clone after each level's sign-off of ``make
signoff`` and beside its own checks, each with an output folder of its own::

    signoff run signoff/ppc_partition_eco.toml --release -j 4 --out build/signoff/release_partition
    SIGNOFF PASS ppc_partition_eco: 32 passed; not applicable: rebuilt, levels
    signoff run signoff/nazca_ppc.toml --release -j 5 --out build/signoff/release_top
    SIGNOFF PASS nazca_ppc: 32 passed; not applicable: frozen, rebuilt

The partition's three planted faults and the top's eight were each caught
(runs/release_ppc_partition_eco.txt, runs/release_nazca_ppc.txt); the runs took 18 and
29 minutes. An earlier clone, of ``0c5af3c``, was stopped in its partition stages when
the top's layout was replaced, and its results are not used. The commits after
``9179b94`` change documents, run records, the text of the ``merged-drc`` row of
signoff/pending and CI's package list, which ``make signoff`` and ``make views`` do not
run.

Release 1.4, clean clone of 87b72df
-----------------------------------

A clean clone of ``87b72df`` with an empty build folder ran ``make signoff THREADS=6
SIGNOFF_JOBS=6`` beside the working tree's runs (1 h 48 min, with the merged checks and
CI on the same machine). It rebuilt the 1.1 partition, whose GDS matched the released
digest, applied the 1.2 ECO and laid the 1.4 top out. The ECO partition's GDS
(``da5880d9...``) and the top's filled GDS (``6669e773...``) came out with the working
tree's digests, and the top's synthesized netlist equals the working tree's, whose RTL
differed from ``87b72df`` by one comment. Both sign-offs passed with the recorded
figures compared::

    SIGNOFF PASS ppc_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nazca_ppc: 31 passed; not applicable: frozen, rebuilt, faults

Every own check of the target passed, ``make equiv-units`` among them, and the target
wrote no failed step. ``make views`` and ``make views-check`` then passed (``VIEWS
READBACK PASS``, 15 views matching their manifest, largest difference 0.0229 ns at
``in_data[63]``); every view equals the working tree's, but the six SPEF files, which
differ only in their ``*DATE`` line, and the manifest, which names the commit.

The release runs of both levels, in the clone after both sign-offs of ``make signoff``
and beside its own checks, each with an output folder of its own::

    signoff run signoff/ppc_partition_eco.toml --release -j 4 --out build/signoff/release_partition
    SIGNOFF PASS ppc_partition_eco: 32 passed; not applicable: rebuilt, levels
    signoff run signoff/nazca_ppc.toml --release -j 4 --out build/signoff/release_top
    SIGNOFF PASS nazca_ppc: 32 passed; not applicable: frozen, rebuilt

The partition's three planted faults and the top's eight were each caught
(runs/release_ppc_partition_eco.txt, runs/release_nazca_ppc.txt); the runs took 16 and
32 minutes.

An earlier clone, of ``981537f``, was stopped in its partition stages when the comment
of ``87b72df`` was corrected, and its results are not used. The commits after
``87b72df`` change documents, run records, the text of the ``merged-drc`` row of
signoff/pending and the rule of CI's early top run (``8f0e634``), which ``make signoff``
and ``make views`` do not run.

Release 1.3, clean clone of 2964f57
-----------------------------------

A clean clone of ``2964f57`` with an empty build folder ran ``make signoff THREADS=4
SIGNOFF_JOBS=6`` beside the working tree's runs (1 h 40 min, with the merged checks and
the working tree's sign-off on the same machine). It rebuilt the 1.1 partition, whose
GDS matched the released digest (``ECO BASE PASS: the partition GDS equals release
1.1's``), applied the 1.2 ECO and laid the 1.3 top out. The ECO partition's GDS
(``da5880d9...``) and the top's filled GDS (``4093c2fd...``) came out with the working
tree's digests. Both sign-offs passed, now with the recorded figures compared::

    SIGNOFF PASS ppc_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nazca_ppc: 31 passed; not applicable: frozen, rebuilt, faults

Every own check of the target passed (clock report, scan shift, final checks, flat
timing, summed IR drop, supply sources, partition XOR, ECO XOR, the unit proofs, the
disproof against the 1.1 RTL, the 1.2 cases on the 1.1 RTL, the store depths, the
partition view check, the strict antenna check and its bad input), and the target wrote
no failed step. ``make views`` and ``make views-check`` then passed (``VIEWS READBACK
PASS``, 15 views matching their manifest); every view equals the working tree's, but
the six SPEF files, which differ only in their ``*DATE`` line.

The release runs of both levels, in the clone after ``make signoff``, each with an
output folder of its own::

    signoff run signoff/ppc_partition_eco.toml --release -j 4 --out build/signoff/release_ppc_partition_eco
    SIGNOFF PASS ppc_partition_eco: 32 passed; not applicable: rebuilt, levels
    signoff run signoff/nazca_ppc.toml --release -j 6 --out build/signoff/release_nazca_ppc
    SIGNOFF PASS nazca_ppc: 32 passed; not applicable: frozen, rebuilt

The partition's three planted faults (among them ``base_changed``, a changed byte in the
partition's 1.1 GDS, which stops the base check now that it holds the partition's digest
only) and the top's eight were each caught (runs/release_ppc_partition_eco.txt,
runs/release_nazca_ppc.txt).

The commits after ``2964f57`` change only documents, run records and the text of the
``merged-drc`` row of signoff/pending; no file that the build, the flow or a check reads
as input changed, and the clone was not run again on them.

