Core reset with slots and a drain in flight
===========================================

``make reset-drain`` and ``make reset-drain-fault`` (``tests/reset_drain/``), on the RTL
of release 1.5 (the patched copy that the top's sign-off holds). The design, its layout
and its sign-off figures are unchanged by them.

Faults that only a reset in flight shows
----------------------------------------

The partitions and the top leave reset on the same core_clk edge (the specification,
Clocks and resets), so on the first edge after the release the top's link registers take
the values that the partitions' pins held when the reset began. A partition's drain
sender whose ``drain_valid`` keeps its value through a core reset (the reset assignment
of ``rtl/ppc_part_drain_tx.v`` taken out) therefore sends a record of a lost slot to the
drain port after the reset, which the interface specification (Resets) forbids, but only
when the reset meets a record on its pin. The bench's core resets fall between drains,
so its runs do not meet that case; a random start state meets it at the power-up reset.

The same fault on the partition's ``call_valid`` (``rtl/ppc_part_record.v``): the stale
result pairs with the call data that the reset cleared, so it emits no call, but it takes
the place of a later slot's result in the top's call FIFO, and calls then leave out of
slot order. The twelve bench runs of the top's sign-off pass with it (run on it with the
simulator by hand).

The same fault on ``est_valid`` of that register shows at no port. The stale sample pairs
with the partition's estimator data, which the reset clears: every term is zero and its
chemistry-cycle parity is 0, the parity that the estimator tracks after reset, so it
starts no cycle and adds zero to every sum. The test passes with it (by hand: the sweep
and the eight random starts).

The test
--------

``tests/reset_drain/reset_drain_tb.sv`` drives the block's ports at falling core_clk
edges and reads them 0.1 ns later. A round loads sixteen records marked valid (index 0
to 15), sends their clusters, waits for sixteen calls at indices 0 to 15 in order, writes
COMMAND.flush and takes the whole drain of the bank: 1,024 records, the sixteen issued
ones written back (valid, not missing, with the intensities sent), then STATUS.drained,
and 400 idle cycles. No drain may come before the flush and no call after the sixteenth;
in reset and for four rising edges after it, ``in_ready``, ``load_ready``,
``drain_valid`` and ``call_valid`` must be 0, and never unknown outside it.

The sweep (``make reset-drain-sweep``) runs 144 trials. Each starts a round after a core
reset, and resets the core again for 100 ns, the minimum length, at a falling edge 0 to
143 core cycles after the round began. After that reset the call and drain ports must
stay idle for 400 cycles, and when the flush had been requested STATUS must show it
performed after the reset (drained and intake_closed set, the flush drains nothing with
no slot since the reset) if it was acknowledged more than 2 ns after the reset began, or
undone if it was acknowledged before. Then a whole round must pass without a reset in
between, so that a result or record that the reset left in the top's stores shows as a
call or record out of place; a flush performed after the reset has closed the intake, so
then a second reset comes first. A last round follows the sweep.

The random-start runs (``make reset-drain-start``) start every register and memory word
of the block from values drawn from a seed (seeds 1 to 8), reset both domains for 100 ns
and run one round.

The partitions' ``drain_valid`` and ``call_valid`` pins are read when each trial's reset
begins, to count the trials that met a record or a call result on a pin; the sweep fails
if either count is zero. Only ports are judged.

Results
-------

On the sound RTL, commit ``14ab49f``:

==========================================  ==============================================
run                                         result
==========================================  ==============================================
``make reset-drain-sweep``                  RESET DRAIN PASS: 144 trials, 5 with a call
                                            result and 19 with a record on a partition's
                                            pin at the reset, 16 flushes held over the
                                            reset; last round 16 calls, 1,024 records
``make reset-drain-start``                  RESET DRAIN PASS for each of seeds 1 to 8
``make reset-drain-short`` (offsets 0 to    fails as required: no trial met a call result
7 alone)                                    or a record on a pin
==========================================  ==============================================

With the planted faults (``make reset-drain-fault``, each patch applied to a copy):

=========================  ======================================  ===================
fault                      sweep                                   random starts
=========================  ======================================  ===================
``drain_valid`` kept       fails: 761 errors in the 19 trials      8 of 8 fail
through reset              that met a record on a pin; records at
                           the drain port after the reset, then
                           records out of place
``call_valid`` kept        fails: 30 errors in 2 of the 5 trials   8 of 8 fail
through reset              that met a call result; calls out of
                           slot order in the round after
=========================  ======================================  ===================

In the three trials that met a call result on all four partitions' pins at once, each
partition's FIFO holds one stale result at its head, the merge drops the four in turn and
the calls keep their order, so the call fault shows only where some partitions held a
result and others did not.

``make reset-drain`` took 12 s and ``reset-drain-fault`` 1 min 41 s at four threads; the
failing runs wait out their time-outs. Both run in ``make ci``.

``make ci`` (``.ci/run`` with an empty HOME) passed on a clean clone of ``5a3f4a5`` in
16 min 14 s at four threads, with both rules and the counts above. It passed again on a clean clone
of ``4da3597`` (the commits between change docs and run records only) in 15 min 49 s.

Not covered
-----------

* One reset phase (a falling core_clk edge), ``core_rst_n`` alone, at the minimum
  length, RTL without delays, and every sink always ready: no reset while ``drain_ready``
  or ``call_ready`` holds a transfer back.
* Samples: the estimator's result after a reset is not read. The est_valid probe above
  shows none for that fault.
* The random starts draw every register of the block, but the bench's own stimulus is the
  same round each time.
