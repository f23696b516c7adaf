Mutant survivors of the partition
=================================

The partition's mutant check (``signoff run signoff/ppc_partition.toml --only
lock,design,mutants -j 4``) mutates the RTL of ``ppc_partition`` and runs the top's
twelve bench runs with the mutant in all four copies. It passed both bars on the first
run, but five mutants survived and had not been looked at. We took each one in turn and
either added stimulus that reaches it or wrote down why no legal input does. The RTL was
not changed.

Survivors of the first run
--------------------------

The first run (``--out build/mutants_partition/run1``, commit 601cdaf) reported::

    PASS  mutants      2 of 2 items passed, 123 s
      note: survivor 5 (all): rtl/ppc_part_link_rx.v:148: bit 0 of '(entries[WIDTH*i+KEY_LSB +: 9])
        ^ probe_key' stuck at 0 ... in the logic of u_load_rx.g_probe[1].match
      note: survivor 9 (all): rtl/ppc_clock_gate.v:9: u_in_rx.g_store[0].u_gate.test_enable
        inverted at pin SCE of u_load_rx.g_store[1].u_gate.u_cell
      note: survivor 23 (all): rtl/ppc_part_record.v:188: u_record.y_hold[9] stuck at 0
      note: survivor 95 (control): rtl/ppc_part_link_rx.v:71: 'write_ptr == SLOT' stuck at 1
        in 'push & (write_ptr == SLOT)', in the logic of u_in_rx.g_store[0].u_gate.enable
      note: survivor 103 (control): rtl/ppc_part_sequencer.v:78: 'pending == 2'b11' inverted,
        in the logic of u_sequencer.candidate

====  ============================  ============================================  ===========
no.   place                         effect of the change                          verdict
====  ============================  ============================================  ===========
5     ``ppc_part_link_rx.v:148``    reload FIFO entry 1 also matches a slot       unreachable
                                    whose address differs in bit 0
9     ``ppc_clock_gate.v:9``        reload FIFO entry 1 is clocked every cycle,   unreachable
                                    so it follows the pin register
23    ``ppc_part_record.v:188``     bit 9 of the estimator term y is lost         test added
95    ``ppc_part_link_rx.v:71``     intake FIFO entry 0 is written on every push  unreachable
103   ``ppc_part_sequencer.v:78``   with one bank pending the drain takes the     unreachable
                                    bank in ``older``, with both always bank 1
====  ============================  ============================================  ===========

Mutant 23: a sample with a negative y
-------------------------------------

The sample term y is x in the channel of the newest stored call, shifted right by 3 and
saturated to 12 bits. Bit 9 is set for y from -512 to -1 and from 512 up. Run through the
model with bit 9 cleared, every case but ``estimator`` has either no such sample or the
estimator off. In ``estimator`` 13 of its 14 such samples fall in the cycle with no past
calls, whose solve fails on the determinant whatever y is, and the last in a cycle that
is never solved. In the crafted sparse cycle of its second segment y lay between 28 and
161.

We gave that cycle a few samples with a small negative y. One cluster in 256 (index 69
modulo 256, all in partition 1) is searched for y near -30 instead of the planned line,
which gives 8 samples with y from -37 to -21. The generator now also refuses to write
the case unless clearing bit 9 of y in every sample changes p or q. The solve is still
accepted with a negative Sqy, and p and q moved from 65 and 62 to 62 and 60.

The first version of this change (one cluster in 128) left a new survivor in the second
run (``--out build/mutants_partition/run2``), ``ppc_part_record.v:218``, bit 1 of
``est_data`` inverted. That bit is the constant zero at bit 1 of x_lag, so the mutant adds
2 to every x_lag. The old data caught it only because q sat just below a step, and the
added 2 moved it from 62 to 63. The generator now also requires that x_lag two higher
in every sample changes p or q. With one cluster in 128 that failed, and with one in 256 all four
conditions on the cycle hold.

Mutants 5, 9 and 95: the receive FIFOs never hold two entries
-------------------------------------------------------------

All three need a receive FIFO of a partition to hold a second entry behind one that has
not been consumed. The top never makes that happen:

* The top sends slots and reloads in index order, and index bits [1:0] select the
  partition, so a partition gets at most one slot and one reload every four cycles
  (``ppc_top_intake.v`` issues ``expected[1:0]``, ``ppc_top_load.v`` sends to
  ``load_count[1:0]``).
* A reload is popped at the first wheel phase 3 after it reaches the FIFO, at most four
  cycles later, because nothing holds ``load_pop``.
* A slot is popped at the first phase 3 unless a reload of its bank and address is still
  queued. The top issues slot i only 8 cycles after record i was sent (``SETTLE``), and
  the record is written within 6, so that never happens for the slot's own record. The
  reload of the same key two batches later waits for the drain of that address, which
  waits for the slot's write-back.
* The top's link data registers load only when their partition is addressed, so a pin
  register changes only when a new entry arrives.

So at a read decision the reload FIFO holds at most the entry that leaves in that cycle,
which the probe excludes (5), an entry is never overwritten from the pin register before
it is written into the bank (9), and a push into the intake FIFO never meets an older entry
that stays (95). A probe in a copy of the partition counted these conditions over all
twelve runs and all four partitions: no read decision with a reload entry left behind, no
pin register change under a held entry, no load_pending at a read, and at most one entry
in either FIFO.

These mutants would break a sender that uses the link at the rate its ready allows. Only a
bench of the partition alone can reach that, and the sign-off bench is the top's.

Mutant 103: both banks never wait for a drain at once
-----------------------------------------------------

The mutant changes the drain choice only while both banks are pending, or while one bank
is pending and ``older`` names the other. ``older`` is set to the requested bank whenever
the other one is not pending, so the second case follows from the first. A bank is
requested when the first slot of the next batch is issued, and at a flush.

* The drain of bank b (batch m-1), requested at the start of batch m, waits for the drain
  of batch m-2 and for its own slots to leave the pipeline. Batch m-2's drain has read
  its last address before the last slot of batch m is issued, because that slot's record
  loads only after batch m-2's last record has left the drain port.
* The next request comes at the start of batch m+1, or at a flush. The specification
  (Index errors, blank slots and the closing pass) has software give a flush or close
  only at a batch boundary, so both come after the last slot of batch m, when bank b has
  started. In the first two batches there is no earlier drain to wait for.

We tried a close two slots into a batch, which ends two slots into a batch as well. Its
flush found both banks pending for 7 to 49 cycles, and the mutant drained the wrong bank::

    drain entry 5121 (record 4096 of the segment): expected c0000000002c124da748000000000000,
      got c0000000007e766848c8000000000000

The unchanged RTL passed both ``reset_core`` runs with it, against a model extended for
a partly processed batch. We did not keep the test because that input is outside the
specification. The same stimulus also caught the top's survivor 93 (the ``older``
update).

Confirmation
------------

Each mutation was made by hand in a copy of the RTL outside the repository
(``build/mutants_partition/rtl_m*``), built in Verilator with the kit's cell and SRAM
models and run through all twelve runs with the final case files:

========================================  ==========================================
copy                                      result
========================================  ==========================================
23: ``y_hold <= y_term & 12'hDFF``        ``case=estimator`` fails, 11 runs pass
22 of run2: ``est_data`` bit 1 inverted   ``case=estimator`` fails, 11 runs pass
5, 9, 95, 103                             all twelve runs pass
========================================  ==========================================

::

    mutant 23: CSR_CHECK at script line 16531: register 0a reads 00550036, expected 003c003e
    run2's 22: CSR_CHECK at script line 16531: register 0a reads 003d003e, expected 003c003e

All twelve runs pass on the unchanged RTL in Verilator and in the event-driven simulator.
The model's self-test and ``model/ppc_model.py`` pass on every case folder, and a second
generation of every case matched the files in ``tests/cases/`` byte for byte. With the
dip removed the generator stops with "clearing bit 9 of y must change p or q".

Results
-------

Runs after the change are on the work tree with this record's changes. The commits from
601cdaf to 2546d0c changed nothing under ``rtl/``, ``tb/``, ``tests/cases/``,
``model/`` or the sign-off configurations. The top's run before was made on an export
of dc69d50, without the lock check, since the lock folder is not beside the export.

=========  ===============  ================================  ========  ========  ====
level      draw             run                               before    after     bar
=========  ===============  ================================  ========  ========  ====
partition  30, all modules  run1 (601cdaf), run3              27 (90%)  28 (93%)  85%
partition  20, control      run1 (601cdaf), run3              18 (90%)  18 (90%)  70%
top        30, all modules  top0 (dc69d50), top2              26 (87%)  26 (87%)  85%
top        20, control      top0 (dc69d50), top2              16 (80%)  16 (80%)  70%
=========  ===============  ================================  ========  ========  ====

Folders are under ``build/mutants_partition/``. The top's survivors did not change
(3, 24, 29 and 30, and 93, 94, 102 and 108 in the control draw), so the top's mutants
10 and 22, which rest on the same estimator cycle, are still caught.

The partition's mutant check took 123 s before and 157 s after, and the top's 432 s and
489 s, on a machine shared with other work. Run one after another in Verilator, the
twelve runs took 7.95 s before and 7.24 to 8.11 s in two repeats after, the estimator
run 0.86 s and 0.84 to 0.85 s. The estimator case keeps its 16,385 clusters. In top2 the
bench check passed all twelve runs, with 1,000 clusters per kcycle and a worst latency
of 23 cycles in the workload run.

Not checked
-----------

* The unreachability of 5, 9, 95 and 103 rests on the argument above and on probes over
  the twelve runs. No formal proof was run, and the sign-off's own proof gave no answer
  within its time.
* The receive FIFOs, their probes and the drain choice with both banks pending are
  never exercised with more than one entry or one pending bank by any legal input of the
  block. A partition bench driving the links at full ready rate would cover them.
* Gate-level runs and coverage were not run for this change.

Second round: the survivors against legal traffic
-------------------------------------------------

We ran the partition's check again on the work tree of commit 6b9fb92, which carries the
top's scan ports widened to 27 bits and no other change under ``rtl/`` or ``tb/``::

    signoff run signoff/ppc_partition.toml --only bench,mutants -j 4 --out build/signoff/mutants_partition_work

It drew the same mutants and left the same four survivors::

    pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
    note: survivor 5 (all): rtl/ppc_part_link_rx.v:148: bit 0 of '(entries[WIDTH*i+KEY_LSB +: 9])
      ^ probe_key' stuck at 0 ... in the logic of u_load_rx.g_probe[1].match
    note: survivor 9 (all): rtl/ppc_clock_gate.v:9: u_in_rx.g_store[0].u_gate.test_enable
      inverted at pin SCE of u_load_rx.g_store[1].u_gate.u_cell
    note: survivor 95 (control): rtl/ppc_part_link_rx.v:71: 'write_ptr == SLOT' stuck at 1 in
      'push & (write_ptr == SLOT)', in the logic of u_in_rx.g_store[0].u_gate.enable
    note: survivor 103 (control): rtl/ppc_part_sequencer.v:78: 'pending == 2'b11' inverted,
      in the logic of u_sequencer.candidate

No bench case was added in this round, because no legal input reaches any of the four.
The argument is below, with the stress runs and the probe that back it.

Stress runs
~~~~~~~~~~~

We first tried the traffic that the port rules allow and that the testbench can make:
call and drain backpressure, DMA bursts, a late DMA and intake gaps, on every case. The
twelve runs below were made with the sign-off's own mutant build of this check, once
with no mutant and once with each survivor switched on (``+signoff_mutant=N``), with the
watchdog raised to 40 ms. All 60 runs passed.

=====  ==============================================================================
run    plusargs
=====  ==============================================================================
1      ``+case=workload +drain_stall=90 +seed=7``
2      ``+case=workload +call_stall=90 +seed=8``
3      ``+case=workload +dma_burst=90 +seed=9``
4      ``+case=workload +in_gap=50 +drain_stall=60 +call_stall=60 +dma_burst=60 +seed=10``
5      ``+case=index_errors +drain_stall=80 +call_stall=50 +dma_burst=50 +in_gap=30 +seed=11``
6      ``+case=reset_core +drain_stall=80 +call_stall=80 +dma_burst=80 +seed=12``
7      ``+case=apply_cancel +drain_stall=95 +seed=13``
8      ``+case=smoke +drain_stall=95 +call_stall=95 +seed=14``
9      ``+case=estimator +drain_stall=70 +dma_burst=70 +seed=15``
10     ``+case=reset_reg +drain_stall=70 +call_stall=70 +in_gap=40 +seed=16``
11     ``+case=workload +dma_delay=2000 +seed=17``
12     ``+case=workload +drain_stall=50 +dma_burst=50 +seed=18``
=====  ==============================================================================

Probe
~~~~~

A copy of the testbench outside the repository binds a probe into every partition and
counts, in every cycle out of reset, the condition that each mutant needs before it can
change a value. Over the twelve sign-off runs and the twelve stress runs (96 partition
instances), on the unchanged RTL:

=================================================================  ======  =====
condition                                                          mutant  count
=================================================================  ======  =====
intake FIFO holding two entries or more                            95      0
push into the intake FIFO while an older entry stays               95      0
record read held by a queued reload (``load_pending``)             95      0
reload FIFO holding two entries or more                            5, 9    0
reload entry present and not leaving at a phase-3 read decision    5       0
reload entry present that differs from the previous pin register   9       0
both banks pending                                                 103     0
one bank pending and ``older`` naming the other                    103     0
=================================================================  ======  =====

The probe does count when the condition occurs. With a close written two slots into a
batch, which the specification does not allow (Index errors, blank slots and the closing
pass), it counted 32 cycles with both banks pending and 4,096 with ``older`` naming the
bank that was not pending, over the four partitions.

Why no legal input reaches them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slots and reloads reach a partition at most once every four cycles. The top issues slots
in expected-index order, one a cycle at most, to partition ``expected[1:0]``, and sends
reloads in load order to partition ``load_count[1:0]``. A word that sits in the
partition's pin register in cycle t is pushed at the end of t.

* A reload is offered to the wheel through ``next_valid``, which includes the pin
  register, so it is chosen at the first phase 2 at or after t and popped and written at
  the phase 3 after that, by t + 4 at the latest. The next reload for the partition
  reaches the pin register at t + 4 at the earliest, the cycle in which the first one
  leaves. The reload FIFO therefore never holds two entries, and at a phase-3 read
  decision, the only cycle that uses ``load_pending``, any entry present is the one
  leaving, which the probe leaves out. Mutant 5 changes only the match of an entry that is
  present and not leaving.
* The top's link register for reloads loads only when its partition is addressed, so the
  partition's ``data_q`` changes only when the next reload arrives, and by then the held
  entry is leaving. A filled entry therefore always equals ``data_q`` of the cycle before,
  which is what mutant 9 loads into entry 1 in every cycle.
* A slot is chosen at the first phase 3 at or after t and popped in the next cycle, by
  t + 4, unless ``load_pending`` holds it. Record i is sent at T, reaches the pin register
  at T + 2 and is written by T + 6, while the top issues slot i no earlier than
  ``SETTLE`` = 8 cycles after T, so the slot reaches its pin register at T + 10 or later.
  The other reloads with the same bank and address belong to two batches before (written
  before that batch's slot, hence before record i was accepted) and two batches after
  (which wait for the drain of this address, which waits for this slot's write-back). So
  no read is ever held, the intake FIFO never holds two entries, and a push never meets an
  entry that stays. Mutant 95 writes entry 0 on every push, which changes only an entry
  already consumed.
* Mutant 103 changes the drain choice only while both banks are pending, or while one is
  pending and ``older`` names the other. In partition p, the drain of batch m - 2 reads
  its last address before record (m, 1020 + p) is accepted, because the top's load gate
  sends record j of batch m only after record j of batch m - 2 has left the drain port.
  The first slot of batch m + 1, which requests the drain of batch m, comes after slot
  (m, 1020 + p). The drain of batch m - 1 waits only for that earlier drain and for slots
  of its own bank, and those of batch m - 1 left the pipeline about a batch earlier while
  those of batch m + 1 are not yet issued, so it starts in the cycle after the earlier
  drain ends. A flush or close comes only at a batch boundary, so it acts like the start
  of the next batch. Every request thus finds the other bank not pending and sets
  ``older`` to its own bank. Drain backpressure narrows the margin but cannot close it,
  because the last drain read comes before that record leaves the drain port, which comes
  before the reload that the last slot needs. The shortest time from a drain start to the
  next request that the probe saw was 87 cycles, in stress run 5.

What the logic is for
~~~~~~~~~~~~~~~~~~~~~

* The six-entry receive FIFOs with a registered ready take a sender that fills the link as
  fast as the ready allows, with four entries for the round trip of ready and data. The
  top never sends that fast, so only the first entry and the pin register carry data.
* The reload probe stops a record read while a reload of the same bank and address is
  still queued. The top's ``SETTLE`` delay already keeps every slot eight cycles behind its
  record.
* The entry clock gates save the hold multiplexer of every entry bit.
* ``older`` chooses between two pending drains. Two are pending only when a flush or close
  comes inside a batch, which the specification rules out.

A bench of the partition alone, driving the links at the rate their ready allows, would
reach all four. The sign-off bench is the top's, and its inputs cannot.

Counts
~~~~~~

Before is the previous round's run3 (``build/mutants_partition/run3``), after is this
round's run (``build/signoff/mutants_partition_work``). No bench or case file changed in
this round.

===============  ========  ========  ====
draw             before    after     bar
===============  ========  ========  ====
30, all modules  28 (93%)  28 (93%)  85%
20, control      18 (90%)  18 (90%)  70%
===============  ========  ========  ====

The bench check at the end of the round (``--only bench -j 4 --out
build/signoff/mutants_partition_bench``) passed::

    PASS  bench        15 of 15 items passed, 78 s
    figures: bench_clusters_per_kcycle=1000 bench_call_latency_cycles=23

Not checked in this round
~~~~~~~~~~~~~~~~~~~~~~~~~

* The argument rests on the cycle reasoning above and on the probe over 24 runs. No
  formal proof of it was run.
* The stress runs and the probe are outside the repository and are not part of the bench.
* Gate-level runs and coverage were not run.
