Scan shift simulation
=====================

``make scan-shift`` shifts a random pattern through every chain of the routed netlists,
first through the partition alone (4 chains) and then through the top with its four
partitions (21 chains). Two steps run at each level:

- ``tests/scan/scan_chains.py`` traces each chain backwards in the netlist, from
  ``scan_out[n]`` through buffers, inverters and delay cells, scan flop Q to SCD, and
  through a partition's own chain, until it reaches a scan input. A fault is raised
  when a chain does not start at ``scan_in[n]``, when a scan flop is on no chain or on
  two, when a flop other than a spare has no scan, when a chain flop's SCE or a clock
  gate's test enable does not come from ``scan_en`` through buffers, when a chain mixes
  clocks or ends on a synchronizer's first stage, and when the traced length or the
  first and last flops differ from the "scan stitch" lines of the global placement log.
  It writes the lengths, the polarity and the reset value that each position shows at
  ``scan_out`` into a package for the testbench.
- ``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` high, pulses both
  raw resets with the clocks stopped, then runs both clock pins together at 25 MHz for
  the longest chain plus 512 cycles. Functional inputs take random values in every
  cycle. For every chain, the output after the flush must equal the input delayed by
  exactly the traced length, with no unknown bit, and the first bits out must show the
  reset value of every flop that has a reset. On a mismatch the testbench searches
  the scan inputs and delays for the stream that the output does follow.

The simulation is four-state, without delays, on the kit's cell and SRAM models.

Results
-------

Both builds of the final netlists that existed during this work pass: the first set
(top of 07:10, partition of 06:00) and the set that the flow rebuilt while the check
was written (top of 09:11, partition of 09:03). The chain lengths are the same in both.
The stitch order changed between them, and in both the trace agrees with the stitch
log on every chain. The same targets also pass on the netlists of global placement
(``SCAN_TOP_NETLIST`` and ``SCAN_PARTITION_NETLIST`` pointed at them), where the chains
are first stitched. CI runs it there (``make ci-scan``), after the placement stages.

===========  ===========  ===============  ==========  ==============  ========  ======
run          chains       flops            with reset  bits compared   clock     result
===========  ===========  ===============  ==========  ==============  ========  ======
partition    0 to 3       849 or 850       62 to 269   512 or 513      core_clk  pass
top          0 to 15      849 or 850       62 to 269   1,832 or 1,833  core_clk  pass
top          16 to 19     2,169 or 2,170   51 to 512   512 or 513      core_clk  pass
top          20           126              44          2,556           reg_clk   pass
===========  ===========  ===============  ==========  ==============  ========  ======

The partition has 3,397 scan flops and the top 8,803 of its own, 22,391 on the 21
chains, and every other flop is a spare (61 in a partition, 51 at the top). All 32
clock gates of a partition and 88 of the top take their test enable from ``scan_en``.
Chain 20 ends on ``u_reg_reset.stage2``, the second stage of the reg_clk reset
synchronizer. Lines from the logs of the rebuilt set::

    SCAN CHAINS PASS: 21 chains of nazca_ppc, 22391 flops, longest 2170
    chain 16: length 2169,  513 bits compared, 0 mismatches, 0 unknown, reset state 0 of 138 bits wrong
    chain 20: length  126, 2556 bits compared, 0 mismatches, 0 unknown, reset state 0 of 44 bits wrong
    SCAN SHIFT PASS: 21 chains of nazca_ppc, 2682 shift cycles

The whole check takes about 6 s on 4 threads:

========================  =========  ===========================  ===========
target                    wall time  of which                     peak memory
========================  =========  ===========================  ===========
``scan-shift-partition``  1.4 s                                   0.23 GB
``scan-shift-top``        4.7 s      trace 2.8 s, simulation 2.0  0.6 GB
========================  =========  ===========================  ===========

Seen to fail
------------

Each bad input below was a copy in the check's own build folder. The netlist cases were
run through ``make scan-shift-partition`` or ``scan-shift-top`` with the netlist
variable pointed at the copy, and through the simulation alone with the package of the
good netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bad input
     - lines seen
   * - partition netlist with the scan inputs of flop 100 of chain 0 and flop 500 of
       chain 1 swapped
     - ``fault: ppc_partition chain 0: scan_out[0] is reached from scan_in[1]`` and
       ``1249 flops traced, 849 in the stitch log``. Simulation: ``chain 1: scan_out[1]
       follows scan_in[0] delayed by 449 cycles, expected scan_in[1] by 849`` and
       ``SCAN SHIFT FAIL: 2 of 4 chains of ppc_partition``.
   * - partition netlist with the scan input of flop 300 of chain 2 open
     - ``fault: ppc_partition chain 2: the scan input of
       u_load_rx.g_store[1].value[48]$_DFF_P_ is open, 549 flops from scan_out``.
       Simulation: ``chain 2: length 849, 513 bits compared, 0 mismatches, 513 unknown,
       reset state 81 of 260 bits wrong``.
   * - top netlist with the test enable of one clock gate tied low
     - ``fault: nazca_ppc: clock gate
       u_call.gen_fifo[0].u_fifo.gen_entry[0].gen_used.u_gate.u_cell takes its test
       enable from constant 1'b0``. Simulation: chain 17 fails with 513 unknown bits.
   * - top package with chain 17 expected one flop short
     - ``chain 17: scan_out[17] follows scan_in[17] delayed by 2169 cycles, expected
       scan_in[17] by 2168`` and ``SCAN SHIFT FAIL: 1 of 21 chains of nazca_ppc``.
   * - testbench copy with test_mode low
     - ``SCAN SHIFT FAIL: 21 of 21 chains of nazca_ppc``. The data shifted through the
       reset synchronizers then resets the logic behind them.
   * - missing netlist, missing stitch log, simulation without the package
     - ``SCAN CHAINS FAIL: missing netlist ...``, ``SCAN CHAINS FAIL: missing stitch
       log ...`` and ``error: PARTITION is not declared``.

Each failing simulation also ended with exit status 1. The make rule does not rely on
that and also requires the PASS line at the end of the log, as the other simulation
rules do.

Not checked
-----------

- Timing. The cell models have no delays, so the hold margin of every chain link rests
  on the shift-mode timing of the sign-off (worst hold slack 0.051 ns at the fast
  corner in the top's last sign-off report). The result also depends on how the
  simulator orders a clock edge through zero-delay buffers. In a test of two scan
  flops, the second clocked through three more buffers than the first, our simulator
  shifted by one flop and Icarus Verilog shifted by two. On another simulator the
  chains can therefore come out short where clock paths differ in buffer count.
- Capture. No capture cycle runs with ``scan_en`` low, and no test pattern is checked.
  The SRAMs are outside the chains, and their test inputs are tied off.
- Skew between the clock pins. Both pins are driven from one clock in the testbench.
  Each chain stays in one clock domain, so no chain link crosses between them.
- The first unload after reset. Most flops have no reset (2,674 of 3,397 in a
  partition), so most bits of the first unload are unknown, and only the flops with a
  reset are checked there.

The longest top chains (2,170 flops) are 2.6 times the partition chains, so the shift
time of a pattern is set by chains 16 to 19 while chains 0 to 15 idle for more than
half of it. With 21 chains and 22,391 flops, balanced chains would hold about 1,067.
