Partition placement timing
==========================

The partition must reach global and detailed placement with a setup WNS of -0.36 ns or
better at the slow corner (5% of the 7.14 ns period). That is with scan flops, clock
gates, 5% OCV derates and 0.2 ns of uncertainty, under ideal clocks. Figures here come
from ``make partition-place partition-detail`` and from the placed databases timed again
with the same SDC and placement parasitics.

Failing paths
-------------

The placement in the build folder failed by 0.64 ns at global placement and 0.61 ns
after detailed placement. Its netlist turned out to be a W = 5 synthesis (17,210 cells,
3,439 flops), left over from the synthesis runs that chose W, and not of the RTL
default of W = 4. Both were read:

- W = 5: 43 of the 57 failing endpoints were lag sums (``u_phasing.lag_corr``) or
  products of the two lag passes, and the other 14 were crosstalk row sums and products
  (-0.21 ns at worst). The worst path starts at the record flops at the SRAM edge::

      u_record.record_a[10]/Q (sg13g2_sdfrbpq_1)   fanout 4, 0.13 pF, slew 0.84   0.85
      ... base decode, then the five-term channel sum and rounding ...
      u_phasing.lag_corr[13]/D                       arrival 7.17, required 6.53  -0.64

  The lag pass products failed on their operand mux. The pass select reaches a
  ``sg13g2_a22oi_1`` that drives 0.10 pF with a 1.34 ns slew, which costs 1.1 ns.

- W = 4, with the committed RTL and flow: the lag sums pass. The 42 failing endpoints
  are crosstalk row sums (-0.93 ns), crosstalk products behind the row select
  (-0.39 ns), the quality divider (-0.16 ns) and the lead term (-0.04 ns). The top bit
  of a row sum fans out to the four result registers, which are placed far apart::

      _16895_/X (sg13g2_xor2_1)    fanout 4, 0.15 pF, slew 1.99   1.56
      u_crosstalk.prev_high[31]/D  library setup 0.69              -0.93

Diagnosis
---------

There are two causes:

- The lag sum decoded each stored call's base from ``record_a`` within the same cycle as
  the channel sums. Those flops sit with the capture flops at the SRAM edge, far from the
  phasing logic. The decode and the long wire took 1.7 ns before the adder tree began,
  and the tree grows with W.
- Synthesis sizes gates for a wire load by fanout. Once placed, single-strength gates
  drive 0.1 to 0.16 pF with slews of 0.8 to 2 ns. That is within the slew limit, so
  ``repair_design`` leaves them alone, and the flow had no setup repair before the clock
  tree.

Fix
---

- RTL (``rtl/ppc_part_phasing.v``): the base of each stored call is decoded into a
  one-hot hit register (4W flops) in the first lag pass, clocked by the existing pass
  gate. The sums two cycles later read local flops. The rounding constant now starts the
  sum. Nothing changes in the schedule, the write-back phase or the latency.
- Flow (``flow/partition/global_place.tcl``): after the first global placement,
  ``repair_design`` is run and then ``repair_timing -setup -skip_pin_swap``, before
  the scan stitch. This sizes and buffers the weak drivers, while the logic keeps its
  synthesized form and every flop its RTL name. The stitch, the repair of the scan nets
  and the incremental placement follow as before.

Results
-------

All figures are at the slow corner. Hold is under ideal clocks, where the worst ends are
the reload link registers into the SRAM data pins. The plan fixes these after the
clock tree (early SRAM clock, delay cells). The area includes the four SRAMs, and the
cell count leaves them out.

================================  ======  ======  ======  =======  ========  ======
run                               stage   WNS ns  TNS ns  hold ns  area um2  cells
================================  ======  ======  ======  =======  ========  ======
W = 5 netlist found in the build  global  -0.64   -14.65  -0.40    746,763   19,873
                                  detail  -0.61   -15.36  -0.40    747,245   19,933
W = 4, committed RTL and flow     global  -0.93   -14.24  -0.32    735,738   19,002
                                  detail  -0.61   -4.87   -0.33    736,446   19,095
W = 4, committed RTL, final flow  global  +0.23   0       -0.33    734,826   19,152
                                  detail  +0.25   0       -0.34    735,624   19,247
W = 5, committed RTL, final flow  global  +0.14   0       -0.39    749,005   20,200
                                  detail  +0.06   0       -0.43    749,820   20,302
W = 5, final RTL and flow         global  +0.26   0       -0.35    751,850   20,401
                                  detail  +0.31   0       -0.35    752,679   20,501
**W = 4, final RTL and flow**     global  +0.32   0       -0.32    736,484   19,283
                                  detail  +0.33   0       -0.36    737,259   19,379
================================  ======  ======  ======  =======  ========  ======

At W = 4, synthesis gives 16,373 cells and 664,384 um2 with the hit register, against
16,285 and 663,202 without it. Most of the gain at W = 4 comes from the repair. The hit
register is what keeps the lag sum out of the critical set as W grows. At W = 5 without
it, the lag sum still limits the design after repair (+0.06 ns after detailed placement).
With it, the crosstalk row sums set the WNS instead. The worst paths of the final run
are now the crosstalk multiplier behind its row select (+0.33 ns), the row sums
(+0.38 ns) and the lag pass products (+0.39 ns).

Checks on the final RTL and placement:

- Verilator lint with the kit models is clean apart from the kit's own timescale and
  specify warnings.
- All 12 bench runs pass in Verilator, at 1,000 clusters per kilocycle. The workload
  run measured a worst latency of 22 cycles with the committed top. With the top's
  uncommitted call merge stage in the tree it measured 23. The partition adds no cycle.
- The W = 5 and W = 6 smoke runs pass.
- ``make xcheck`` passes.
- ``make partition-equiv`` proves the placed netlist equal to the RTL.
- ``make check-floorplan`` finds 0 faults, with four chains of 849 to 850 flops.

What failed on the way
----------------------

- Setup repair after the stitch and the incremental placement reached +0.52 ns. It moved
  light loads behind inverter pairs, though, and scan inputs were among them. The
  floorplan check then traced only 1,478 of 3,397 flops on chains (chains of 190, 643,
  351 and 294). This is why the repair now runs before the stitch.
- Sizing alone (no buffering) reached only -0.01 ns at global placement. The row sum's
  ``sg13g2_xnor2_1`` has no stronger size and needs a buffer.
- Limiting the repair to a few cells at a time left the WNS at -0.97 ns.

Not checked: timing after the clock tree, routing and extraction, the fast corner and
the shift mode. Hold is not repaired yet, apart from one hold buffer that the setup
repair inserts.
