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
