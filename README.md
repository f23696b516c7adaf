# nazca-ppc

nazca-ppc is the phasing and prephasing corrector of a DNA base-call chip, in IHP
SG13G2 at 140 MHz. Each core cycle it takes one cluster's four 12-bit intensities,
corrects them for color crosstalk and for phasing, calls the base with a 6-bit quality,
and keeps a 128-bit history record per cluster in SRAM, which a DMA neighbour drains and
reloads. It is four identical hardened partitions (`ppc_partition`, four 256x64 SRAMs
each) around a top-level spine (`nazca_ppc`) that distributes intake, sequences the
banks, merges the calls and runs the least-squares phasing estimator.

![Placed top: four partitions around the spine](doc/images/nazca_ppc_placed.png)

**Status.** Both levels are routed, filled and merged to GDS. The partition passes its
whole sign-off run (SIGNOFF PASS, commit `ef3deb7`). The top passes its whole sign-off
run too (SIGNOFF PASS, commit `99020d1`), with the signed-off partition inside it. The
RTL is frozen at commit `99c4ea9` (doc/specification.rst, RTL freeze). The own checks of what the
sign-off does not measure pass on the current build: flat clock skew and insertion,
flat setup and hold of both levels in both modes, the scan shift through all 21 chains,
the final checks of utilization, decap, spares, channels and pin sides, and the summed
IR drop.

## Targets and results

Figures are at W = 4, the slow corner (1.08 V, 125 C) unless stated. Each row names the
run it comes from; the run records are in runs/. Sign-off figures come from the
partition's run on the build of commit `ef3deb7` and the top's run on `99020d1`; the
top's layout is that of `ef3deb7` (only its fill changed after). The own checks' figures
come from the same build (commit `278d072`, which `ef3deb7` and `99020d1` rebuild byte
for byte at the partition).

| target | limit | measured | run |
|---|---|---|---|
| clusters per 1,000 core cycles, workload | at least 1,000 | 1,000 | sign-off bench, both levels |
| intensity in to call out | at most 24 cycles | 23 | sign-off bench `workload` |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 | sign-off bench and gatesim |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`ef3deb7`) | runs/signoff_ppc_partition.txt |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (`99020d1`) | runs/signoff_nazca_ppc.txt |
| partition setup and hold, extracted | not negative | +0.563 ns, +0.080 ns (fast) | partition sign-off |
| top setup and hold, extracted | not negative | +0.294 ns, +0.037 ns (fast) | top sign-off |
| flat setup and hold, both levels, func | not negative | +0.293 ns, +0.045 ns (fast) | make flat-timing on the sign-off parasitics (runs/top_signoff.rst) |
| flat setup and hold, both levels, shift | not negative | +2.282 ns, +0.045 ns (fast) | make flat-timing on the sign-off parasitics (runs/top_signoff.rst) |
| core_clk insertion, flat | at most 5.1 ns | 3.541 ns | make top-clock-report (runs/partition_density.rst) |
| core_clk skew, flat, every flop and SRAM clock pin | at most 0.8 ns | 0.623 ns | make top-clock-report |
| SRAM clock ahead of its capture flops | 0.5 to 0.6 ns | 0.522 to 0.557 ns | partition final stage |
| scan chains shifted, routed netlists | 21 of 21 | 21 of 21 | make scan-shift |
| partition cells (synthesis) | planned 16,000, check 48,000 | 16,369 | partition sign-off |
| top's own cells (synthesis) | planned 12,000, check 36,000 | 23,569 | top sign-off |
| partition start utilization | 52% | 52% at the floorplan, 57.4% routed with decap | make check-final |
| port register band behind the throat | at most 65% | 62.5% | make check-final (runs/partition_density.rst) |
| channel between partitions | at most 60 um | 60 um | make check-final |
| partition outline at freeze | reported | 1,978.56 x 706.86 um, 1.3986e6 um2 | partition sign-off |
| die | about 4,120 x 1,700 um | 4,137.12 x 1,814.40 um, 7.5064e6 um2 | top sign-off |
| static IR drop, partition | 0.3% | 0.038% | partition sign-off |
| static IR drop, top | 1.3% | 0.498% | top sign-off |
| static IR drop, both levels at 1.25 times the workload power | 2% | 0.669% | make ir-total |
| power at the workload | estimate 160 mW | 140.9 mW top, 25.4 mW a partition | both sign-offs |
| decap share of standard-cell area | at least 5% | 5.50% partition, 5.47% top | make check-final |
| spare groups, farthest flop | about 1%, 150 um | 1.42% and 110 um partition; 0.98% and 143 um top (straight line) | make check-final |
| antennas | zero | zero at both levels | both sign-offs |
| DRC with density, LVS | clean at each level | clean at both levels; the top reads the partitions as black boxes | both sign-offs |
| RTL coverage by the bench | 90% lines and branches | 98.9% lines, 97.6% branches | top sign-off |
| mutants caught, partition | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | partition sign-off |
| mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | top sign-off |
| `make signoff` from a clean clone | rebuilds and signs off | clean clone of `99020d1`: both levels' final DEF and GDS equal the signed-off ones byte for byte; partition SIGNOFF PASS; top 30 checks pass, record failed (its row was committed after that clone); every own check passes | runs/clean_rebuild.rst |

## Open items

signoff/pending is empty: both levels pass their whole sign-off runs. Still open:
- `make signoff` on a clean clone of `99020d1` rebuilt both levels to the same final
  DEFs and GDS files, byte for byte, as the signed-off ones; the partition's run passed,
  and the top's passed every check but `record`, since that clone predates the top's
  committed row (`930f006`), so the command exited non-zero. No clean clone taken after
  that commit has been run through `make signoff` (about two hours). The clean clone of
  `ef3deb7` before it built the top on the placed partition's views and failed the top's
  lvs, electrical and slack (runs/clean_rebuild.rst); `99020d1` fixed that.

Weaknesses found and not yet mended:
- The top's fill step drops partition fill where the top's wires and straps cross a
  partition, so the partition cell in the top's GDS differs from the signed-off
  partition GDS by that fill. The kit's own deck found the conflicts (19,000 fill
  spacing faults) that the top's sign-off, which reads the partitions as black boxes,
  did not report.
- The kit's full deck reports `metal1_pin_Offgrid` 16,384 times inside the partitions.
  Their source is one Metal1 pin rectangle at x = 0.001 um in the kit's SRAM cell
  `RM_IHPSG13_1P_BLDRV`, placed 256 times in each SRAM (runs/top_fill.rst); no cell of
  the project's layout has one. Whether the deck's capped count holds them all was not
  checked.
- The partition's Activ density is 35.2% against a 35% minimum; its margin and halos are
  full, so a change that takes rows from fill cells can bring it back under.
- Four mutants of each level survive that no legal input reaches: a second entry in a
  partition's receive FIFOs and both banks pending at once never occur, so that logic
  is untested (runs/mutants_partition.rst, runs/mutants_tests.rst).
- The spare reach is met on straight-line distance at the top (143 um) but not on
  Manhattan distance (188 um); the partition meets both (110 and 140 um).
- The top chains hold 2,170 flops against 850 in the partition chains, as the plan
  fixes their number, so the shift time of a pattern is set by the top's chains.
- The scan shift simulation has no delays: hold on the chain links rests on the
  sign-off's shift-mode timing.
- The flow times each level with one nominal extraction; `make signoff` gives flat
  timing the sign-off's corner parasitics instead.
- The simulator exits 0 on a failing bench, so every make rule that runs it judges the
  last line of its log.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference model's self-test, the sign-off bench and mutants on the RTL, the
partition through global placement with its floorplan check, the proof of the placed
partition against the RTL, the early sign-off of both levels, the top through global
placement with its floorplan check, the scan shift through all 21 chains of the placed
netlists, the four-state check and the bench's smoke case at
W = 5 and 6. `make signoff` rebuilds both levels to GDS and runs both sign-offs and the
own checks (`make top-clock-report`, `scan-shift`, `check-final`, `flat-timing` on the
sign-off's parasitics, `ir-total`); `make views` writes the hand-off views (GDS, LEF, Liberty per corner,
netlist, SPEF, SDC) into build/views/. `make top-gds` first builds the partition to
GDS in a make of its own, so that the top is laid out on the routed partition's views.
Other targets: `make synth`, `make
partition-final`, `make top-gds`, `make pictures`.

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
- runs/: the run table and one record per run that decided something.
