First mutant run
================

The first mutant run (``signoff run signoff/nazca_ppc.toml --only mutants``) stopped
before drawing any mutant: with no mutant on, the runs with the estimator enabled
failed on the RTL as the sign-off's Yosys reads it, built in Verilator::

    error run: with no mutant on, run case=workload,workload of nazca_ppc_tb does not
      pass on the RTL as Yosys reads it: ... call entry 8195: expected 20033e64
      (... quality 62 ...), got 20033d64 (... quality 61 ...)

In ``case=estimator`` the ROW registers read back wrong after the first solve (0x21
read 0 for 1, 0x22 read 0x105 for 0). The same Yosys-written netlist passed in the
event-driven simulator, and the plain RTL passed in Verilator, also with the
always_latch model of the clock gate.

Cause. The solver stored a row entry with a part-select at a variable base,
``new_row[10*row_index +: 10] <= ...``. Yosys turns such a write into a mask and a data
shift, and writes the shift as a part-select with a negative base
(``_10051_[$signed(_02652_) +: 40]``). Verilator 5.046 evaluates a part-select with a
negative base wrongly: entry 0 was written right, entries 1 to 3 got 0 or stray bits. A
15-line test of ``v[$signed(idx) +: 40]`` with idx = -10 showed the same. Register by
register, everything else, including every register sampled across the clock gates,
matched between the two simulators.

Fix. The store goes through a decode with a constant index per entry, which writes
the same value under the same enable. Every such select in the new netlist has a
non-negative base.

After the fix all twelve runs pass in the harness with no mutant on, and the mutant
check finished:

==============================  ========  ====
draw                            caught    bar
==============================  ========  ====
30 over all modules             24 (80%)  85%
20 more in control logic        16 (80%)  70%
==============================  ========  ====

Survivors: ``ppc_part_sequencer.v`` lines 84 and 160 (all draw) and 81 to 84 and 156
(control draw), ``ppc_top_solver.v:314`` (hold[66]), ``ppc_top_estimator.v:35``,
``ppc_part_banks.v:102`` and ``ppc_sram_256x64.v:12``. The last one clocks the SRAM on
the falling edge, which moves every access half a cycle but changes no value that a
simulation without delays can see. The all-modules bar is missed and stands in
signoff/pending until the survivors get better tests.
