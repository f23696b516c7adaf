Planted faults for the own checks
=================================

Each of the project's own checks has a ``[[fault]]`` entry in the sign-off configuration
of its level. The entry's script in ``tests/faults/`` damages one built file (or a
constraint) in the copy that the sign-off makes, and the check's make target must then
fail and print the entry's ``says`` text. Every script finds its object by name or by
query (the ``u_part3`` clock pin, the first scan flop that is not a spare, the flop at
the middle of the level from west to east), so that it does not depend on chain counts
or spare group numbers. Each writes a new file and renames it over the old one, so a
linked file in the copy is never written through, and each exits 1 when it finds
nothing to damage. All entries have ``release = true``, since every one needs the routed
build.

``make top-clock-report`` depends on the top's final DEF, whose stamps reach back
through every layout stage to synthesis. In a copy, make would rebuild the top, so the
entries run ``make -o build/top/final/nazca_ppc.def top-clock-report``, which takes the
DEF as up to date. The report reads only the netlists and parasitics.

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 28 16 40 16

   * - fault (configuration)
     - command
     - damage in the copy
     - says
   * - clock_leg_resistive (top)
     - top-clock-report
     - top parasitics: the resistor into ``u_part3:core_clk`` set to 5 kohm, so one H leg arrives late
     - ``CLOCK REPORT FAIL``
   * - clock_pin_detached (top)
     - top-clock-report
     - top netlist: CLK of the first scan flop that is not a spare moved to an undriven net
     - ``CLOCK REPORT FAIL``
   * - scan_inputs_crossed (top)
     - scan-shift
     - top netlist: ``u_part1`` scan_in[0] and scan_in[1] swapped
     - ``is reached from scan_in``
   * - spare_groups_missing (top)
     - check-final
     - top final DEF: every spare group within 200 um (Manhattan) of the middle flop removed, fill put in its sites and its pins taken off the nets
     - ``FAIL  spares:reach``
   * - core_period_cut (top)
     - flat-timing
     - functional constraints: core_clk period cut to 70% (7.14 to 4.998 ns)
     - ``FLAT TIMING FAIL func slow``
   * - partition_clock_pin_resistive (top)
     - flat-timing
     - partition parasitics: the resistor at the core_clk port node set to 20 kohm, the views left as they were
     - ``FLAT TIMING FAIL func fast``
   * - ir_levels_over (top)
     - ir-total
     - both sign-off reports: the top's drop set to its limit (1.3%), the partition's to its limit plus 0.01 point (0.31%)
     - ``FAIL  ir_total``
   * - scan_link_open (partition)
     - scan-shift-partition
     - partition netlist: SCD of the first scan flop that is not a spare left open
     - ``is open``

The IR fault puts each level at about its own share, which each level's sign-off
allows or nearly allows. The sum at 1.25 times the workload power is then 2.013%, which
only a check that adds the levels and scales them finds. A doubled drop at both levels
is not a fault for this check: it gives 1.340%, under the 2% limit.

Results
-------

We ran every entry by hand, from its configuration as written, in a scratch copy of the
working tree whose ``build`` was a link to a scratch copy of the files the checks read.
Each command ran once on the clean copy and once on a fresh copy after the fault's
script. Two builds were used: the partition's final files of 21:25 with the top's final
files of 22:02, and with those of 22:17, which was rebuilt while we worked (27 chains
and 93 spare groups at the top instead of 83). Every entry gave the same outcome on
both.

.. list-table::
   :header-rows: 1
   :widths: 26 12 18 44

   * - fault
     - clean
     - faulted
     - lines of the faulted run (22:17 build)
   * - clock_leg_resistive
     - PASS, 5 s
     - exit 2, caught
     - ``skew 1.316 ns (limit 0.80)``, u_part3 at 3.680 to 4.294 ns against 2.986 to 3.600 ns
   * - clock_pin_detached
     - PASS, 5 s
     - PASS, exit 0: **not caught**
     - ``94 unclocked`` against 93, ``CLOCK REPORT PASS``
   * - scan_inputs_crossed
     - PASS, 8 s
     - exit 2, caught
     - ``scan_out[4] is reached from scan_in[5]``, ``SCAN CHAINS FAIL: 2 faults``
   * - spare_groups_missing
     - PASS, 14 s
     - exit 2, caught
     - 4 groups removed, ``FAIL spares:reach``, farthest flop 288.78 um against 145.38 um
   * - core_period_cut
     - PASS, 30 s
     - exit 2, caught
     - func slow setup -1.775 ns, 4,505 failing endpoints
   * - partition_clock_pin_resistive
     - PASS, 23 s
     - exit 2, caught
     - all four sessions fail, hold -1.969 ns (slow) and -2.195 ns (fast) through the partition pins
   * - ir_levels_over
     - PASS, 0 s
     - exit 2, caught
     - ``FAIL  ir_total 2.013% at 1.25 times the workload power``
   * - scan_link_open
     - PASS, 2 s
     - exit 2, caught
     - ``the scan input of u_banks.capture0[0]$_DFF_P_ is open``

The clean runs gave skew 0.623 ns and insertion 3.601 ns, 27 top chains and 4 partition
chains shifted, 0 faults at both levels of the final checks, and flat worst setup
+0.367 ns and hold +0.045 ns (fast) on the flow's own parasitics.

The clock report misses a detached clock pin
--------------------------------------------

``scripts/clock_report.tcl`` counts a register clock pin that no clock reaches as
unclocked and leaves it out of the figures, and its verdict reads only insertion and
skew. The top's spare flops (93 in the 22:17 build) have tied clocks, so a working flop
taken off the tree only raises the count from 93 to 94 and the report passes. A copy of
the script in the scratch folder, which fails when an unclocked pin belongs to an
instance whose name does not start with ``spare``, passed on the clean copy (0 such
pins) and failed on the faulted one (``u_bridge_core.ack$_DFFE_PP0P_/CLK``). That change
went into ``scripts/clock_report.tcl``; on the layout of ``6436858`` it passes with the
60 spare flops unclocked and no other pin. The table above shows the run before the
change. The flat timing run fails on the same fault,
since it stops on the timer's warning that nothing drives the new net.

The report also reads parasitics that do not match the netlist without complaint. With
two delay cells put into the top netlist ahead of ``u_part3/core_clk`` and the
parasitics left as they were, it printed warnings that the clock net has no pin
``u_part3:core_clk`` and went on to judge the figures, while the flat run stopped on the
same warnings. The leg fault was therefore planted in the parasitics, which keeps both
files in step.

Not run
-------

- No sign-off run with ``--release``, and no whole run, so the sign-off's own faults
  check has not planted these entries yet. ``signoff run signoff/nazca_ppc.toml --only
  faults`` (with its own output folder) ran in under a second and planted nothing:
  ``N/A faults 7 faults are planted only at a release``. The partition's gave the same
  for its one entry.
- No sign-off report of the current build existed, so ``ir_levels_over`` was run on
  stand-in ``report.json`` files holding the last signed-off drops (0.498% top, 0.038%
  partition). A run empties its own output folder first, so in a whole run of the top
  the copy may hold no top report when the faults are planted. The entry's clean run
  then fails. This was not seen either way.
- The flat timing entries ran on the flow's nominal parasitics, since the sign-off's
  corner parasitics of this build did not exist yet.

Planted by the sign-off at a release
------------------------------------

A trial ``signoff run --release`` of each level on the build of ``3bf16ef`` (the layout
of ``6436858``), each with its own output folder, planted every entry::

    PASS  faults       1 of 1 items passed, 11 s        (ppc_partition)
    SIGNOFF PASS ppc_partition: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       7 of 7 items passed, 72 s        (nazca_ppc)
    SIGNOFF PASS nazca_ppc: 32 passed; not applicable: frozen, rebuilt

These were trials from the development tree, not the release's clean clone.

The release's clean clone of ``1718dcc`` then planted every entry again in its
``signoff run --release`` of both levels (record "make signoff from a clean clone",
section Release 1.0)::

    PASS  faults       1 of 1 items passed, 6 s         (ppc_partition)
    SIGNOFF PASS ppc_partition: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  faults       7 of 7 items passed, 56 s        (nazca_ppc)
    SIGNOFF PASS nazca_ppc: 32 passed; not applicable: frozen, rebuilt

The top's release run wrote to its own output folder, so the reports of both levels
from ``make signoff`` stood in place while ``ir_levels_over`` was planted, and the entry
passed. The concern above about a whole run that empties the top's folder first was not
tested.

Release 1.1
-----------

Release 1.1 adds a ninth fault, ``pin_buffer_moved``: tests/faults/move_pin_buffer.py
moves the pin buffer of ``scan_in[9]`` 300 um north in a copy of the top's final DEF, and
``make check-final`` must say ``FAIL  pins:buffers:input``. In the release runs of a
clean clone of ``2aee65c`` every fault was caught::

    PASS  faults       1 of 1 items passed, 7 s         (ppc_partition)
    PASS  faults       8 of 8 items passed, 85 s        (nazca_ppc)

The own checks that release 1.1 adds were each seen to fail by hand, not by a planted
fault of the sign-off: the proofs of the synthesized netlists on a swapped gate (record
"Equivalence of the synthesized netlists"), the partition view check on a view with
lowered tables (record "Partition timing views against the partition netlist"), and the
views' pin check on the views of release 1.0 (record "Buffers at the top's pins").
