# nazca-ppc

nazca-ppc is the phasing and prephasing corrector of a DNA base-call chip, in IHP
SG13G2 at 140 MHz. Each core cycle it takes one cluster's four 12-bit intensities,
corrects them for color crosstalk and for phasing, calls the base with a 6-bit quality,
and keeps a 128-bit history record per cluster in SRAM, which a DMA neighbour drains and
reloads. It is four identical hardened partitions (`ppc_partition`, four 256x64 SRAMs
each) around a top-level spine (`nazca_ppc`) that distributes intake, sequences the
banks, merges the calls and runs the least-squares phasing estimator.

![Routed top: four partitions with their SRAMs (orange) around the spine's cells (green) and Metal3 buses](doc/images/nazca_ppc_top.png)

**Status.** Release 1.0 is commit `1718dcc`, tagged `v1.0`. A clean clone of it rebuilt
both levels to the same GDS files as the working tree's signed-off build and passed
`make signoff` (partition SIGNOFF PASS with 30 checks, top with 31, and every own check
that `make signoff` runs), `make views`, and `signoff run --release` at both levels
(partition 31 checks, top 32, every planted fault of the own checks caught). The record
is runs/clean_rebuild.rst. The layout is built from `0121975`, with the fixes of a review
of the closure changes (doc/design_review.rst, CR-1 to CR-7). It meets the locked
die-area goals, the signed-off partition GDS stands unchanged inside the top's GDS, and
the kit's full deck finds no fill or density fault on the merged top. One own check
misses, the views' read-back on one port at the slow corner, and stands in
signoff/pending (Open items). Each level's sign-off ends SIGNOFF PASS, but until that
miss is met the block is not signed off for hand-off. The commits after `1718dcc` change
records and documents alone.

## Targets and results

Figures are at W = 4, the slow corner (1.08 V, 125 C) unless stated. Each row names the
run it comes from; the run records are in runs/. They come from the layout built from
`0121975`: the partition's sign-off on its sources, the top's on the sources of `0150563`
(records and documents only beyond `0121975`), and the own checks of that build. Where a
row also gives the figure of the earlier layout of `6436858` (partition run on `6436858`,
top on `637f83f`), it says so. The clean clone of the release commit `1718dcc` gave the
same layout and the same sign-off figures (runs/clean_rebuild.rst).

| target | limit | measured | run |
|---|---|---|---|
| clusters per 1,000 core cycles, workload | at least 1,000 | 1,000 | sign-off bench, both levels |
| intensity in to call out | at most 24 cycles | 23 | sign-off bench `workload` |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 | sign-off bench and gatesim |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`0121975`; also on `6436858`) | runs/signoff_ppc_partition.txt |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (`0150563`; also on `637f83f`, layout of `6436858`) | runs/signoff_nazca_ppc.txt, runs/review_fixes.rst |
| partition setup and hold, extracted | not negative | +0.530 ns, +0.074 ns (fast); +0.563 ns, +0.080 ns on `6436858` | partition sign-off |
| top setup and hold, extracted | not negative | +0.359 ns, +0.060 ns (fast); +0.114 ns, +0.050 ns on `6436858` | top sign-off |
| flat setup and hold, both levels, func | not negative | +0.357 ns, +0.044 ns (fast); +0.113 ns, +0.013 ns on `6436858` | make flat-timing on the sign-off parasitics (runs/review_fixes.rst) |
| flat setup and hold, both levels, shift | not negative | +1.232 ns, +0.044 ns (fast); +1.204 ns, +0.013 ns on `6436858` | make flat-timing on the sign-off parasitics |
| core_clk insertion, flat | at most 5.1 ns | 3.602 ns; 3.532 ns on `6436858` | make top-clock-report |
| core_clk skew, flat, every flop and SRAM clock pin | at most 0.8 ns | 0.728 ns; 0.617 ns on `6436858` | make top-clock-report (runs/review_fixes.rst) |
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
| static IR drop, top | 1.3% | 0.502% | top sign-off |
| static IR drop, both levels at 1.25 times the workload power | 2% | 0.682% (0.546% at the workload) | make ir-total |
| power at the workload | estimate 160 mW | 141.3 mW top, 25.7 mW a partition | both sign-offs |
| decap share of standard-cell area | at least 5% | 5.50% partition, 5.48% top | make check-final |
| spare groups, farthest flop by Manhattan distance | about 1%, 150 um | to the nearest spare of every kind: 1.44% and 139.1 um partition; 1.15% and 148.9 um top | make check-final (runs/review_fixes.rst) |
| antennas | zero | zero at both levels | both sign-offs |
| DRC with density, LVS | clean at each level | clean at both levels; the top reads the partitions as black boxes | both sign-offs |
| partition in the top's GDS | the signed-off partition GDS | 0 of 56 layers differ | make partition-xor (runs/partition_fill_top.rst) |
| kit's full deck on the merged, filled top | no fill or density fault | none; `metal1_pin_Offgrid` 16,384 from the kit's SRAM | runs/partition_fill_top.rst |
| partition density, every layer | the kit's rules | Activ 35.21% (35% least), TopMetal2 27.82% (25% least), others with 0.5 points or more | partition sign-off, the kit's density deck on the GDS of `0121975` (doc/tapeout_checklist.rst) |
| RTL coverage by the bench | 90% lines and branches | 98.9% lines, 97.6% branches | top sign-off |
| mutants caught, partition | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; every survivor answered | partition sign-off, runs/mutants_partition.rst |
| mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20; every survivor answered | top sign-off, runs/mutants_tests.rst |
| own checks, each caught by a planted fault | every check | 8 of 8 faults caught: partition 1 of 1, top 7 of 7 | `signoff run --release` of `1718dcc` (runs/clean_rebuild.rst, runs/own_check_faults.rst) |
| hand-off views | every view, read back | all written; read-back misses its 25 ps bound on one port, `scan_in[9]`, at the slow corner (Open items) | make views, views-check (runs/views.rst) |
| `make signoff` from a clean clone | rebuilds and signs off | clone of `1718dcc`: same GDS, both levels SIGNOFF PASS, every own check of `make signoff` passes, 75 min 48 s | runs/clean_rebuild.rst |
| `signoff run --release`, clean clone | SIGNOFF PASS at both levels | partition 31 checks, top 32 checks (`1718dcc`) | runs/release_ppc_partition.txt, runs/release_nazca_ppc.txt |

## Open items

signoff/pending lists one own row, the views' read-back miss, so the block is not signed
off for hand-off until it is met. Still open:
- The views' read-back (`make views-check`) misses its 25 ps bound at the slow corner on
  one port of the Liberty model, `scan_in[9]`: its hold slack lies 26.7 ps from the
  sign-off's, and its setup slack 73 ps from the flat reading of the views, where the
  functional sign-off times no path from it. Every other port, and every port at the
  typical and fast corners, is within the bound. On the views of `6436858` 12 port checks
  missed. The bound was set before these runs and is kept (runs/views.rst).

Weaknesses found and not yet mended:
- The kit's full deck reports `metal1_pin_Offgrid` 16,384 times inside the partitions.
  All of them lie in the kit's SRAM cell `RM_IHPSG13_1P_BLDRV` (a Metal1 pin rectangle at
  x = 0.001 um, 1,024 markers a SRAM): with that cell's shapes cleared in a copy, the
  deck reported no offgrid marker (runs/partition_fill_top.rst). No cell of the
  project's layout has one; the kit's SRAM layout is taken as it is.
- The partition's Activ density is 35.21% against a 35% minimum; its margin and halos
  are full, so a change that takes rows from fill cells can bring it back under.
- 73 of the top's 271 inputs load their pin with more than 50 fF (up to 200 fF on
  `scan_in[9]`, median 3.6 fF), because the port's wire runs far into the block to its
  first buffer. The chip's drivers must carry that load, and the Liberty model carries
  the wire as a lumped capacitance. The two ports nearest to or over the read-back's bound
  (`scan_in[9]`, `csr_wdata[3]`) are the two largest loads (runs/views.rst).
  A buffer at each such pin was not tried, since it changes the top's layout. It would
  not close the setup side of the miss on `scan_in[9]` alone: 44 ps of its 73 ps lie
  between the partition's Liberty view and its netlist.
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
- The flow times each level with one nominal extraction; `make signoff` gives flat
  timing the sign-off's corner parasitics instead.
- The simulator exits 0 on a failing bench, so every make rule that runs it judges the
  last line of its log.

## Release 1.0

Release 1.0 is commit `1718dcc`, which the annotated tag `v1.0` marks. A clean clone of
it passed `make signoff`, `make views` and `signoff run --release` at both levels, and
`make views-check` there gave the one miss listed under Open items; the record of those
runs is runs/clean_rebuild.rst. It holds:
- the RTL (one module a file, SRAMs, clock gates and synchronizers behind wrappers),
  the reference model and the self-checking testbench with its cases;
- the constraints of both modes, and the sign-off configuration of each level with the
  locked limits and the planted faults of the own checks;
- the synthesis, scan, floorplan, power grid, placement, clock tree, routing, fill and
  GDS scripts of both levels, and the partition pin order;
- the own checks: floorplan and final checks, flat clock report, flat timing, scan
  shift, four-state check, summed IR drop and the partition XOR;
- the hand-off views' scripts (`make views`, `make views-check`);
- doc/: specification, interface, integration notes, tapeout checklists and design
  review; runs/: the run table and records.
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
parasitics, `ir-total`, `partition-xor`); `SIGNOFF_JOBS` sets the sign-off's jobs apart
from the layout's `THREADS`. After it, `make views` writes the hand-off views (GDS, LEF,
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
- doc/tapeout_checklist.rst: the tapeout checklist of each level.
- runs/: the run table and one record per run that decided something.
