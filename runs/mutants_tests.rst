Tests for the mutant survivors
==============================

The first complete mutant run caught 24 of the 30 mutants drawn over all modules, two
short of the bar of 26. We answered the two survivors that a legal input can expose
with new stimulus in the estimator case. For the others we give the reason why no
legal input reaches them.

Survivors of the first run
--------------------------

====  ======================================  ============================================
no.   place                                   change
====  ======================================  ============================================
3     ``ppc_part_sequencer.v:160``            request_q stuck at 0 where pending is cleared
10    ``ppc_top_solver.v:314``                hold[66] stuck at 0
22    ``ppc_top_estimator.v:35``              receive_valid[3] inverted in the offer mux
24    ``ppc_part_banks.v:102``                read_data[117] stuck at 0
29    ``ppc_sram_256x64.v:12``                SRAM clock inverted at A_CLK
30    ``ppc_part_sequencer.v:84``             ``|stage_q[9:8]`` stuck at 0 in pipe_busy
====  ======================================  ============================================

In the control draw the survivors were 93 (the ``older`` update condition stuck at 1),
94, 102 and 108 (terms of pipe_busy), all in the same sequencer.

Tests added
-----------

The estimator case gets a second segment after its closing pass: a core reset, a DRAM
image and two chemistry cycles of crafted intensities (N = 2), then the first cluster of
a third cycle and the usual estimator reads. The generator searches each intensity through
the model, so that the samples come out as planned, and it refuses to write the case if
the planned properties do not hold.

* Cycle 0 gives no sample, because each call repeats the base stored as b[1] in the
  loaded record. Its solve fails on the determinant.
* Cycle 1 has the odd parity. Only every eighth cluster gives a sample, and in the first
  64 clusters only those of partition 3 do. Their x_lag is the largest possible and their
  y is raised by 40, so losing the first of them moves q.
* The samples follow y = 0.06 x_lag + 0.05 x_lead with a crosstalk matrix of -60 off the
  diagonal, so x_lead is mostly negative and Sqy < 0. The solve is accepted with p = 65
  and q = 62, and its product Sll*Sqy is negative. The partition's survivors later added
  samples with a small negative y to this cycle (runs/mutants_partition.rst), and the
  solve is now accepted with p = 62 and q = 60.

Mutant 10 clears bit 66 of that negative product, which turns n_q negative, so the solve
is rejected on range. Mutant 22 holds the first partition-3 sample of the odd cycle
without taking it, because the offer mux sees no other valid sample; the next sample of
partition 3 overwrites it before the 32-cycle timer clears the sums. We confirmed both
with the mutations made by hand in a copy of the RTL, built in Verilator::

    mutant 10: CSR_CHECK at script line 16533: register 20 reads 00000028, expected 00000066
    mutant 22: CSR_CHECK at script line 16531: register 0a reads 003b0040, expected 003e0041

The case grew from 12,288 to 16,385 clusters. All twelve runs pass on the unchanged RTL
and take 8.2 s together in Verilator, the estimator run 0.9 s.

Result
------

==============================  ========  ========  ====
draw                            before    after     bar
==============================  ========  ========  ====
30 over all modules             24 (80%)  26 (87%)  85%
20 more in control logic        16 (80%)  16 (80%)  70%
==============================  ========  ========  ====

Both bars are now met. The sign-off reports that nothing fails under the pending row of
the mutant check, so that row can be removed.

Remaining survivors
-------------------

Every drain request names the bank of the batch just completed, one request per batch
boundary and one at a flush. A bank is requested again only two batches later, and the
slots of the batch in between need that bank's records reloaded, which waits for its
drain. A drain therefore always starts before the next request for the same bank, and
never while the other bank is still waiting.

* 3 keeps pending cleared when a drain starts in the cycle that a new request for the
  same bank arrives. That coincidence needs the situation above and never occurs.
* 93 changes ``older``, which is used only while both banks are pending. A probe in a
  copy of the sequencer counted no cycle with both banks pending and no start that met a
  request for its own bank in any of the twelve runs.
* 30, 94, 102 and 108 change pipe_busy, the wait for in-flight slots of the bank before
  a drain starts. A drain reads addresses 0 to 255 in order, and the slots of that bank's
  batch reached each address a whole batch earlier, about 1,000 cycles before the drain
  gets there. A missing term starts the drain a few cycles early and a stuck term delays
  it by up to three cycles; neither changes a drained value, and the bench does not time
  drains. With pipe_busy removed entirely, all twelve runs still pass.
* 24 is a reserved bit of the read mux. It reaches the drain port only in a record that
  was loaded and never written back, but every drained record was written back by its
  slot, which clears the reserved bits.
* 29 clocks one SRAM on the falling edge. Its inputs are registered on the rising edge
  and stay stable through the falling one, and reads on a bank are two cycles apart, so
  the output holds the same data when the capture flops sample it. No simulation without
  delays can tell it apart.

Second round: the survivors against legal traffic
-------------------------------------------------

We ran the top's check again on the work tree of commit 6b9fb92, with the top's scan ports
widened to 27 bits::

    signoff run signoff/nazca_ppc.toml --only bench,mutants -j 4 --out build/signoff/mutants_top_work

It drew the same mutants and left the same eight survivors, four in each draw::

    pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

===  ============================  ========================================================================
no.  place                         change
===  ============================  ========================================================================
3    ``ppc_part_sequencer.v:160``  ``request_q`` stuck at 0 where ``pending`` is cleared (``u_part1``)
24   ``ppc_part_banks.v:102``      ``read_data[117]`` stuck at 0 (``u_part0``)
29   ``ppc_sram_256x64.v:12``      A_CLK of ``u_part0.u_banks.u_bank0_hi`` inverted
30   ``ppc_part_sequencer.v:84``   ``|stage_q[9:8]`` stuck at 0 in ``pipe_busy`` (``u_part3``)
93   ``ppc_part_sequencer.v:156``  the ``older`` update condition stuck at 1 (``u_part0``)
94   ``ppc_part_sequencer.v:84``   ``bank_c`` stuck at 1 in ``bank_c == candidate`` (``u_part1``)
102  ``ppc_part_sequencer.v:82``   ``bank_a`` stuck at 0 in ``bank_a == candidate`` (``u_part0``)
108  ``ppc_part_sequencer.v:81``   the ``stage_q[0] & mem_enable[candidate]`` term stuck at 0 (``u_part1``)
===  ============================  ========================================================================

No bench case was added in this round, because no legal input changes a value or an
order at the ports under any of them.

Stress runs
~~~~~~~~~~~

The twelve stress runs of the partition's record (Second round, Stress runs) were made
with the top's own mutant build, once with no mutant and once with each of the eight
survivors switched on. All 108 runs passed.

Probe
~~~~~

The probe of the partition's record counted, over the twelve sign-off runs and the twelve
stress runs on the unchanged RTL (96 partition instances):

=====================================================================  ================  =====
condition                                                              mutants           count
=====================================================================  ================  =====
a drain start in the cycle that a request for the same bank arrives    3                 0
drained record with a bit of the reserved field [125:88] set           24                0
reads of one bank in consecutive cycles                                29                0
request that arrives while the other bank stays pending                93                0
cycles in which ``pipe_busy`` alone held a drain start                 30, 94, 102, 108  2,284
longest such hold, in cycles                                           30, 94, 102, 108  10
shortest time from a record's write-back to its drain read, in cycles  30, 94, 102, 108  1,025
=====================================================================  ================  =====

The probe counts a drained reserved bit when one exists: with a flush written two slots
into a batch, which the specification does not allow, 112 records loaded and never
processed left with reserved bits set.

Why no legal input reaches them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* 3 and 93 need a request that meets a pending bank. The partition's record (Second
  round) shows that every drain starts before the next request arrives, whatever the
  backpressure, so a request never finds a bank pending: not its own (3), nor the other
  one (93).
* 24 is a reserved bit at the read multiplexer. The datapath reads bits [47:0], [87:48],
  126 and 127 of a record, so the bit reaches a port only in a drained record. Every index
  gets exactly one slot, normal or blank, and a drain is requested at the first slot of
  the next batch or at a flush, which the specification puts at a batch boundary. Every
  drained record has therefore been written back by its own slot since the last core
  reset, and a write-back writes the reserved field as zero.
* 29 clocks one SRAM on the falling edge. Its inputs come from registers on the rising
  edge, so the falling edge samples the values that the next rising edge would. Its read
  data appears half a cycle early and is captured one cycle after the access as before.
  It could differ only if another read of the macro came in the next cycle, but reads fall
  in wheel phases 0 and 2 alone, or if a write moved A_DOUT, but the wrapper holds A_REN
  low on a write, so the kit's model does not write through. A core reset that asserts
  between the falling and the rising edge lets the mutant finish one access that the
  design drops. After a core reset both banks count as empty and every slot waits for its
  record to be reloaded, so that access is never read.
* 30 and 108 remove a term of ``pipe_busy`` and start a drain early, by at most the ten
  cycles that a slot of that bank can still spend between its read and its write-back.
  The drain reads the partition's addresses in order, one every four cycles, and each
  record was written back at least 1,025 cycles before its drain read, so no drained value
  changes.
* 94 and 102 make ``pipe_busy`` see a slot of either bank in stages 8 to 9 (94, for a
  drain of bank 1) or 1 to 3 (102, for a drain of bank 0). A partition receives at most
  one slot every four cycles, so these windows are busy for at most two or three cycles
  in four, and the start waits at most three cycles. That moves the drain's first read by
  one wheel turn of four cycles. The order and the values of the drained records stay the
  same. The specification gives the drain port an order (the interface specification,
  Streams) and no cycle count, and a DMA that waits on drains loses only intake
  cycles, so no check taken from the specification can see the shift. Under both mutants
  the workload run still measured 1,000 clusters per kcycle with no stall after the first
  batch.

What the logic is for
~~~~~~~~~~~~~~~~~~~~~

* The ``pending`` clear with its same-bank exception and the ``older`` update keep a
  second drain request while one is waiting. Two requests meet only after a flush or close
  inside a batch, which the specification rules out.
* ``pipe_busy`` keeps a drain from reading a record whose slot is still between read and
  write-back. With whole batches of 256 addresses per partition and the drain in address
  order, the margin is about a batch, so the guard changes only when the drain starts.
* The read multiplexer carries whole records, reserved bits included, so that a record
  loaded and never processed would leave unchanged.
* The SRAM's clock edge is a matter of timing, which the sign-off's timing checks cover
  (the SRAM clock is scheduled 0.5 to 0.6 ns early). A simulation without delays cannot
  tell the edges apart.

Counts
~~~~~~

Before is the previous round's top2 (``build/mutants_partition/top2``), after is this
round's run (``build/signoff/mutants_top_work``). No bench or case file changed in this
round.

===============  ========  ========  ====
draw             before    after     bar
===============  ========  ========  ====
30, all modules  26 (87%)  26 (87%)  85%
20, control      16 (80%)  16 (80%)  70%
===============  ========  ========  ====

The bench check at the end of the round (``--only bench -j 4 --out
build/signoff/mutants_top_bench``) passed::

    PASS  bench        16 of 16 items passed, 82 s
    figures: bench_clusters_per_kcycle=1000 bench_call_latency_cycles=23

Not checked in this round
~~~~~~~~~~~~~~~~~~~~~~~~~

* The argument rests on the cycle reasoning above and on the probe over 24 runs. No formal
  proof of it was run.
* The stress runs and the probe are outside the repository and are not part of the bench.
* No check of drain timing was written, because the specification gives none.
* Gate-level runs and coverage were not run.
