Equivalence of the synthesized netlists
=======================================

The sign-off proves each level's logic in two steps. Its ``equiv`` check compares the
routed netlist with the synthesized one, register by register. Its ``rtl`` check
compares the synthesized netlist with the RTL. In the sign-off of release 1.0 the first
step is a full proof at both levels. The second is not: the registers that it could not
decide were left to random simulation. The tapeout checklist called both levels "proved
equal", which said more than the reports do.

What the sign-off proved
------------------------

These are the items of the two checks in the sign-off reports of release 1.0. Both
checks compared only with ``scan_en`` and ``test_mode`` at 0 and left the scan outputs
out (4 at the partition, 27 at the top).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - ``equiv``, routed against synthesized
     - ``rtl``, partition
     - ``rtl``, top
   * - outputs
     - 203 of 203 (partition), 197 of 197 (top)
     - 203 of 203
     - 197 of 197
   * - register next states
     - 3,397 of 3,397 (partition), 8,803 of 8,803 (top)
     - 2,988 of 3,397
     - 8,739 of 8,803
   * - register clocks, resets and sets
     - all registers at both levels
     - 3,397 of 3,397
     - 8,803 of 8,803
   * - macro inputs (SRAM pins, partition pins at the top)
     - 1,128 of 1,128 (partition), 932 of 932 (top)
     - 1,128 of 1,128
     - 932 of 932
   * - left to simulation
     - nothing
     - 409 of 11,522 compare points
     - 64 of 27,538 compare points
   * - random runs
     - none
     - 0 differences in 64 runs of 20,000 cycles
     - 0 differences in 64 runs of 20,000 cycles

Each report says "not a full proof" for ``rtl``. Every point that it lists as undecided
is the next state of a register bit, and they lie in four units:

==========  ==============================================================  ======
level       registers                                                       points
==========  ==============================================================  ======
partition   ``u_crosstalk``: ``now_low``, ``now_high``, ``prev_low``,       272
            ``prev_high`` (32 bits each), 144 bits of ``product``
partition   ``u_phasing``: ``lead_acc`` (64 bits), 28 bits each of          125
            ``lag_first_product`` and ``lag_second_product``, 5 bits of
            ``lag_corr``
partition   ``u_basecall``: ``force_full``, ``remainder`` bits 0 to 9 and   12
            12
top         ``u_estimator``: ``product`` bits 12 to 16 of ``u_ll`` and      64
            ``u_qq``, bits 6 to 23 of ``u_lq``, ``u_ly`` and ``u_qy``
==========  ==============================================================  ======

They are the products of the crosstalk, phasing and estimator multipliers, the sums
that these feed, and the state of the base-call divider.

The proof
---------

We prove the synthesized netlist of each level, the file that the sign-off names and
compares with the routed netlist, against the RTL with the equivalence checker. Both
netlists are the files whose digests the release 1.0 reports list (partition
``e2410ec4``, top ``a366a9dc``). With the sign-off's ``equiv`` step, which already
proves the routed netlist equal to this one, the chain from the RTL to the routed
netlist is then proved at both levels.

The netlists are flat. Synthesis keeps a name only on registers, and logic at a unit's
ports (the masking of ``raw_now``, the stage decode) is merged with its neighbours. So
no unit has a boundary in the signed-off netlist, and cutting one out would put a new
script of our own into the chain. Synthesizing a unit alone would prove a different
netlist. Each proof therefore takes the whole level. That costs 5 s at the partition and
7 s at the top, so nothing is gained by going smaller.

Each proof starts from reset in functional mode (``scan_en`` held at 0, ``test_mode``
free) and compares every output and every macro pin for all input sequences. Registers
are not paired one to one, and each power-up state of the netlist must behave as some
power-up state of the RTL. The partitions are boxes at the top and are compared at
their pins. The checker's certificate of each proof was checked. The synthesis stages
of the signed-off run guide the search. The target reads the netlists as they stand and
starts no synthesis.

::

   make equiv-units                     # both levels, build/equiv_units/
   make equiv-units-partition UNITS_DIR=build/equiv_units/fault/partition_run \
     UNITS_PARTITION_NETLIST=build/equiv_units/fault/partition/ppc_partition.v

Each proof has a wall-clock budget of 300 s. A proof that ends in anything but
equivalent, including no answer within the budget, fails the target.

Results
-------

Run on the working tree of ``de7e386`` with 4 threads, on the netlists of release 1.0:

=========  ============  ========  ===================  ======  ==========
level      netlist       outputs   macro pins           wall    verdict
=========  ============  ========  ===================  ======  ==========
partition  ``e2410ec4``  203       1,128 (SRAMs)        4.8 s   equivalent
top        ``a366a9dc``  197       932 (partitions)     7.4 s   equivalent
=========  ============  ========  ===================  ======  ==========

``make equiv-units`` took 13.2 s in all.

Planted faults
--------------

``tests/faults/swap_cone_gate.py`` writes a copy of a netlist in which the gate nearest
to a register's D pin that has a dual (NAND and NOR, AND and OR, AOI and OAI) is
replaced by its dual. We planted one fault in the cone of an undecided register at each
level and ran the level's target on the copy:

.. list-table::
   :header-rows: 1
   :widths: 12 26 22 30 10

   * - level
     - register
     - gate changed
     - verdict
     - wall
   * - partition
     - ``u_basecall.remainder[5]``
     - ``_25864_``, NAND4 to NOR4, drives the D pin
     - not equivalent, first difference at ``call_data[8]``, 54 steps into the trace
     - 5.4 s
   * - top
     - ``u_estimator.u_ll.product[12]``
     - ``_25021_``, AOI21 to OAI21, drives the D pin
     - not equivalent, first difference at ``csr_rdata[9]``, 2,724 steps into the trace
     - 285 s

Both runs failed the target. The top's difference needs a long sequence, since a
product reaches a port only through the accumulators and the solver, and it was found
15 s before the budget ran out. A fault that is harder to reach may end without an
answer, which fails the target as well.

What is not proved
------------------

- A register-by-register proof of the undecided points. We tried once at each level to
  have the checker pair the registers by name. It ended without an answer in 18 s at the
  partition (392 points not decided) and in 42 s at the top (55 points), with the clock
  gates of the RTL left without a partner. The target does not run it.
- Scan mode. ``scan_en`` is held at 0, as in the sign-off.
- Glitches on clocks and resets, which the checker is told not to look for, since
  registers that reset to one are held inverted behind a clear (tools README, section
  Settings).
- Reset at the top is taken with both resets asserted at once and no clock cycle
  counted, since the top has two clocks.
- Two registers of the top's RTL that no output or pin depends on have no counterpart in
  the netlist (8,893 against 8,891 registers and clock-gate latches). The proof does not
  ask for them.
