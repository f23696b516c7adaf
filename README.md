# nazca-ppc

nazca-ppc is the phasing and prephasing corrector of a DNA base-call chip, in IHP
SG13G2 at 140 MHz. Each core cycle it takes one cluster's four 12-bit intensities,
corrects them for color crosstalk and for phasing, calls the base with a 6-bit quality,
and keeps a 128-bit history record per cluster in SRAM, which a DMA neighbour drains and
reloads. It is four identical hardened partitions (`ppc_partition`, four 256x64 SRAMs
each) around a top-level spine (`nazca_ppc`) that distributes intake, sequences the
banks, merges the calls and runs the least-squares phasing estimator.

![Routed top: four partitions with their SRAMs (orange) around the spine's cells (green) and Metal3 buses](doc/images/nazca_ppc_top.png)

**Status.** Release 1.1 is commit `2aee65c` (release list: doc/releases.rst). Every
signal pin of the top now has a fixed buffer beside it, and the partition's timing views
are written from the sign-off's corner parasitics. Both levels passed their whole
sign-off with `--record` on the layout of that commit: the partition with 29 checks and
the top with 30 (SIGNOFF PASS). Every own check of `make signoff` passed on that build,
the hand-off views were written and read back within their 25 ps bound, and
signoff/pending is empty. A clean clone of `2aee65c` rebuilt the same GDS and views,
and passed `make signoff`, `make views`, `make views-check` and `signoff run --release`
at both levels (31 and 32 checks, 9 of 9 planted faults caught; runs/clean_rebuild.rst).
The block is signed off for hand-off at release 1.1. The commits after `2aee65c` change
records and documents alone.

## Targets and results

Figures are at W = 4, the slow corner (1.08 V, 125 C) unless stated. Each row names the
run it comes from; the run records are in runs/. The top's figures come from its
sign-off on the sources of `059e54a` and the own checks of that build (record
"Buffers at the top's pins"); the partition's layout is that of `0121975`, and its
sign-off on the sources of `53d73d5` gave the figures of release 1.0 again. Where a row
also gives release 1.0's figure (`1718dcc`), it says so.

| target | limit | measured | run |
|---|---|---|---|
| clusters per 1,000 core cycles, workload | at least 1,000 | 1,000 | sign-off bench, both levels |
| intensity in to call out | at most 24 cycles | 23 | sign-off bench `workload` |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 | sign-off bench and gatesim |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `--record` (`53d73d5`; figures as in 1.0) | runs/signoff_ppc_partition.txt |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `--record` (`059e54a`) | runs/signoff_nazca_ppc.txt, runs/top_pin_buffers.rst |
| partition setup and hold, extracted | not negative | +0.530 ns, +0.074 ns (fast) | partition sign-off |
| top setup and hold, extracted | not negative | +0.166 ns, +0.101 ns (fast); +0.359 ns, +0.060 ns in 1.0 | top sign-off |
| flat setup and hold, both levels, func | not negative | +0.167 ns, +0.014 ns (fast); +0.357 ns, +0.044 ns in 1.0 | make flat-timing on the sign-off parasitics |
| flat setup and hold, both levels, shift | not negative | +1.033 ns, +0.014 ns (fast) | make flat-timing on the sign-off parasitics |
| core_clk insertion, flat | at most 5.1 ns | 3.749 ns; 3.602 ns in 1.0 | make top-clock-report |
| core_clk skew, flat, every flop and SRAM clock pin | at most 0.8 ns | 0.719 ns; 0.728 ns in 1.0 | make top-clock-report |
| SRAM clock ahead of its capture flops | 0.5 to 0.6 ns | 0.550 to 0.574 ns | partition final stage |
| scan chains shifted, routed netlists | every chain | 27 of 27 | make scan-shift (runs/spares_and_chains.rst) |
| longest top chain against the partition chains | within 10% | 868 against 850 (+2.1%); 868 shift cycles a pattern, was 2,170 | make check-top-floorplan, scan-shift |
| partition cells (synthesis) | planned 16,000, check 48,000 | 16,369 | partition sign-off |
| top's own cells (synthesis) | planned 12,000, check 36,000 | 23,498 | top sign-off |
| partition start utilization | 52% | 52% at the floorplan, 57.4% routed with decap | make check-final |
| port register band behind the throat | at most 65% | 62.6% | make check-final |
| channel between partitions | at most 60 um | 60 um | make check-final |
| partition outline, goal | at most 1,399,000 um2 | 1,978.56 x 706.86 um, 1.3986e6 um2 | partition sign-off |
| die, goal | at most 7,507,000 um2 | 4,137.12 x 1,814.40 um, 7.5064e6 um2 | top sign-off |
| static IR drop, partition | 0.3% | 0.044% | partition sign-off |
| static IR drop, top | 1.3% | 0.500% | top sign-off |
| static IR drop, both levels at 1.25 times the workload power | 2% | 0.680% (0.544% at the workload) | make ir-total |
| power at the workload | estimate 160 mW | 141.7 mW top, 25.7 mW a partition | both sign-offs |
| decap share of standard-cell area | at least 5% | 5.50% partition, 5.43% top | make check-final |
| spare groups, farthest flop by Manhattan distance | about 1%, 150 um | to the nearest spare of every kind: 1.44% and 139.1 um partition; 1.12% and 147.9 um top | make check-final |
| top input pin capacitance, slow | at most 10 fF | 8.25 fF (`csr_wdata[30]`); 200.3 fF (`scan_in[9]`) in 1.0 | views-check (runs/top_pin_buffers.rst) |
| top pin to its buffer, centre to centre | at most 25 um | 20.97 um; clock roots 1.77 um | make check-final, check-top-floorplan |
| top routed wire from a pin to its buffer | at most 40 um | 22.74 um | make check-final |
| top pin buffer cell, every signal pin | `sg13g2_buf_4`, fixed | 269 inputs, 224 outputs; LEF antenna data the buffer's | make check-final, views-check |
| partition views against the netlist | view slack at most 25 ps above | 19.6 ps at most; 197 ps in 1.0's views | make partition-view-check (runs/partition_view.rst) |
| equivalence, synthesized netlist against the RTL | proved | proved at both levels; the sign-off's `rtl` check left 409 and 64 points to simulation | make equiv-units (runs/equivalence_units.rst) |
| antennas | zero | zero at both levels | both sign-offs |
| DRC with density, LVS | clean at each level | clean at both levels; the top reads the partitions as black boxes | both sign-offs |
| partition in the top's GDS | the signed-off partition GDS | 0 of 56 layers differ | make partition-xor |
| kit's full deck on the merged, filled top | no fill or density fault | none; `metal1_pin_Offgrid` 16,384 from the kit's SRAM | runs/top_pin_buffers.rst |
| partition density, every layer | the kit's rules | Activ 35.21% (35% least), TopMetal2 27.82% (25% least), others with 0.5 points or more | partition sign-off, the kit's density deck on the GDS of `0121975` (doc/tapeout_checklist.rst) |
| RTL coverage by the bench | 90% lines and branches | 98.9% lines, 97.6% branches | top sign-off |
| mutants caught, partition | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; every survivor answered | partition sign-off, runs/mutants_partition.rst |
| mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20; every survivor answered | top sign-off, runs/mutants_tests.rst |
| own checks, each caught by a planted fault | every check | 9 of 9 faults caught: partition 1 of 1, top 8 of 8 | `signoff run --release` of the clean clone (runs/clean_rebuild.rst, runs/own_check_faults.rst) |
| hand-off views | every view, read back within 25 ps | read back within 8.6 ps at every corner; 26.7 ps on `scan_in[9]` in 1.0 | make views, views-check (runs/views.rst) |
| `make signoff` from a clean clone | rebuilds and signs off | clone of `2aee65c`: same GDS and views, both levels SIGNOFF PASS, every own check of `make signoff` passes, 83 min 56 s | runs/clean_rebuild.rst |
| `signoff run --release`, clean clone | SIGNOFF PASS at both levels | partition 31 checks, top 32 checks (`2aee65c`) | runs/clean_rebuild.rst |

## Open items

signoff/pending is empty: no own check and no sign-off check misses. Both levels passed their whole sign-off and every own check on the layout of release 1.1, in the working build and again in a clean clone of its commit, so the block is signed off for hand-off at release 1.1.

Weaknesses found and not yet mended:
- The kit's full deck reports `metal1_pin_Offgrid` 16,384 times inside the partitions.
  All of them lie in the kit's SRAM cell `RM_IHPSG13_1P_BLDRV` (a Metal1 pin rectangle at
  x = 0.001 um, 1,024 markers a SRAM): with that cell's shapes cleared in a copy, the
  deck reported no offgrid marker (runs/partition_fill_top.rst). No cell of the
  project's layout has one; the kit's SRAM layout is taken as it is.
- The partition's Activ density is 35.21% against a 35% minimum; its margin and halos
  are full, so a change that takes rows from fill cells can bring it back under.
- The partition's views still lie up to 20 ps on the optimistic side of its netlist
  read with the sign-off's parasitics, within the check's 25 ps. The rest is the layout
  tool's extractor, which gives each net a median 4.4% more capacitance than the
  sign-off's (runs/partition_view.rst).
- The flat reading's fast hold at the top's outputs is +0.014 ns (`call_data[30]`),
  against the reference register's flat arrival; the outputs leave through their pin
  buffers 0.23 ns after the clock, with a 0 ns minimum budget for the neighbour.
- The partition's own flow stages still extract with the platform's near-zero via
  resistance (detailed routing, the SRAM clock step, the final stage); the clock report
  and the flow's figures read those parasitics. The views, the top's ECO and final
  stage, and the sign-off use the kit's.
- The equivalence proofs of `make equiv-units` pair no registers and cover functional
  mode only (`scan_en` at 0); a proof with registers paired gave no answer
  (runs/equivalence_units.rst).
- Four mutants of each level and draw survive that no legal input reaches (a second
  entry in a partition's receive FIFOs, both banks pending at once, a reserved record
  bit, the SRAM clock's edge in a zero-delay simulation, and the drain start's timing).
  Each has its argument in the mutant records; the partition's link FIFOs at full depth
  could only be reached by a bench of the partition alone, which the project does not
  have.
- The kit's deck was run on the merged top without its extra rules, and no LVS of the
  merged GDS with the partitions' contents was made; the top's sign-off reads the
  partitions as black boxes.
- The scan shift simulation has no delays: hold on the chain links rests on the
  sign-off's shift-mode timing.
- The simulator exits 0 on a failing bench, so every make rule that runs it judges the
  last line of its log.

## Releases

Each release is a commit of the main branch, listed with what changed and what was open
in doc/releases.rst: release 1.1 is `2aee65c`, release 1.0 `1718dcc`. A release holds:
- the RTL (one module a file, SRAMs, clock gates and synchronizers behind wrappers),
  the reference model and the self-checking testbench with its cases;
- the constraints of both modes, and the sign-off configuration of each level with the
  locked limits and the planted faults of the own checks;
- the synthesis, scan, floorplan, power grid, pin buffer, placement, clock tree,
  routing, ECO, fill and GDS scripts of both levels, and the partition pin order;
- the own checks: floorplan and final checks, flat clock report, flat timing, scan
  shift, four-state check, summed IR drop, the partition XOR, the proofs of the
  synthesized netlists and the partition view check;
- the hand-off views' scripts (`make views`, `make views-check`);
- doc/: specification, interface, integration notes, tapeout checklists, design
  review and the release list; runs/: the run table and records.
No built file is committed: every view and result is rebuilt by `make signoff` and
`make views` from the checkout and the installed tools.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference model's self-test, the sign-off bench and mutants on the RTL, the
partition through global placement with its floorplan check, the proof of the placed
partition against the RTL, the early sign-off of both levels, the top through global
placement with its floorplan check, the scan shift through all 27 chains of the placed
netlists, the four-state check and the bench's smoke case at W = 5 and 6.

`make signoff` rebuilds both levels to GDS and runs both sign-offs and the own checks
(`make top-clock-report`, `scan-shift`, `check-final`, `flat-timing` on the sign-off's
parasitics, `ir-total`, `partition-xor`, `equiv-units`, `partition-view-check`);
`SIGNOFF_JOBS` sets the sign-off's jobs apart from the layout's `THREADS`. After it, `make views` writes the hand-off views (GDS, LEF,
Liberty and SPEF per corner, netlists, stand-alone SDC per mode, manifest) into
build/views/ from the signed-off databases, and `make views-check` reads them back.
`make top-gds` first builds the partition to GDS in a make of its own, so that the top
is laid out on the routed partition's views. Other targets: `make synth`,
`make partition-final`, `make pictures`, `make picture-readme`.

Tools: the machine's `signoff` command is the project's sign-off; only its SIGNOFF PASS
signs a level off. OpenROAD, KLayout, Verilator and Python 3 run the rest. Synthesis,
layout, simulation and equivalence run on the tools that tools/ names; tools/README.rst
gives their versions and which tool runs each step.

## Documents

- doc/specification.rst: the design, arithmetic, record format, pipeline, memories,
  estimator, sizes, floorplan, clocking, power and test.
- doc/interface.rst: ports, streams, registers and reset behaviour.
- doc/design_review.rst: review cases and what covers them.
- doc/integration.rst: notes for the chip's integration owner.
- doc/releases.rst: the release list, by commit.
- doc/tapeout_checklist.rst: the tapeout checklist of each level.
- runs/: the run table and one record per run that decided something.
