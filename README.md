# nazca-ppc

nazca-ppc is the phasing and prephasing corrector of a DNA base-call chip, in IHP
SG13G2 at 140 MHz. Each core cycle it takes one cluster's four 12-bit intensities,
corrects them for color crosstalk and for phasing, calls the base with a 6-bit quality,
and keeps a 128-bit history record per cluster in SRAM, which a DMA neighbour drains and
reloads. It is four identical hardened partitions (`ppc_partition`, four 256x64 SRAMs
each) around a top-level spine (`nazca_ppc`) that distributes intake, sequences the
banks, merges the calls and runs the least-squares phasing estimator.

![Placed top: four partitions around the spine](doc/images/nazca_ppc_placed.png)

**The block is not signed off.** The partition passes its whole sign-off run (SIGNOFF
PASS). The top is routed and merged to GDS; its whole sign-off run passed 28 checks and
failed three: DRC on its density rules alone, because the top's GDS has no fill yet, the
run record, and a crossing entry that has since been fixed (see Open items). The flat clock skew misses its target by 39 ps.

## Targets and results

Figures are at W = 4, the slow corner (1.08 V, 125 C) unless stated. Each row names the
run it comes from; the run records are in runs/. The sign-off figures of the partition
come from the build of commit `b4069ea`, the top's from `f17f0ca`.

| target | limit | measured | run |
|---|---|---|---|
| clusters per 1,000 core cycles, workload | at least 1,000 | 1,000 | sign-off bench, both levels |
| intensity in to call out | at most 24 cycles | 23 | sign-off bench `workload` |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 | sign-off bench and gatesim |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/signoff_ppc_partition.txt |
| partition setup and hold, extracted | not negative | +0.63 ns, +0.06 ns (fast) | partition sign-off |
| top setup and hold, extracted | not negative | +0.339 ns, +0.051 ns | runs/signoff_nazca_ppc.txt |
| partition cells (synthesis) | planned 16,000, check 48,000 | 16,369 | partition sign-off |
| top's own cells (synthesis) | planned 12,000, check 36,000 | 23,573 | runs/top_place.rst |
| core_clk insertion, flat | at most 5.1 ns | 3.81 ns | make top-clock-report (runs/top_route.rst) |
| core_clk skew, flat, every flop and SRAM clock pin | at most 0.8 ns | **0.839 ns** | make top-clock-report |
| partition start utilization | 52% | 52% at the floorplan, 55.6% routed | partition sign-off |
| channel between partitions | at most 60 um | 60 um | runs/top_place.rst |
| die | about 4,120 x 1,700 um | 4,137.12 x 1,814.40 um | runs/top_route.rst |
| static IR drop, partition | 0.3% | 0.08% | partition sign-off |
| static IR drop, top | 1.3% | 0.49% | runs/top_signoff.rst |
| static IR drop, both levels at 1.25 times the workload power | 2% | 0.717% | make ir-total (runs/top_signoff.rst) |
| power at the workload | estimate 160 mW | 140.7 mW top, 25.5 mW a partition | both sign-offs |
| decap share of standard-cell area | at least 5% | 5.50% partition, 5.47% top | runs/partition_route.rst, runs/top_route.rst |
| spare groups, farthest flop | about 1%, 150 um | 1.4% and 140 um partition; 1.15% and 137 um top | same |
| antennas | zero | zero at both levels | both sign-offs |
| DRC with density, LVS | clean at each level | partition clean; top LVS clean, DRC fails density rules only (no fill) | both sign-offs |
| RTL coverage by the bench | 90% lines and branches | 98.9% lines, 97.4% branches | top sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | runs/mutants_tests.rst |

## Open items

signoff/pending lists each miss with its figure. In short:
- The flat core_clk skew is 0.839 ns against 0.8 ns. The partition's own window is
  0.828 ns: its SRAM clocks lead the capture flops by 0.58 ns and its flops spread over
  0.21 ns. The next step is a 0.50 ns lead aim and a tighter partition tree.
- The top's GDS has no density fill, so its DRC fails the density rules (every other
  rule is clean), and the top has no run record yet.
- Not written yet: a flat setup and hold run across the hierarchy, the scan shift
  simulation through every chain, and RTL freeze.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference model's self-test, the sign-off bench and mutants on the RTL, the
partition through global placement with its floorplan check, the proof of the placed
partition against the RTL, the early sign-off of both levels, the top through global
placement with its floorplan check, the scan shift through all 21 chains of the placed
netlists, the four-state check and the bench's smoke case at
W = 5 and 6. `make signoff` rebuilds both levels to GDS and runs both sign-offs and the
own checks; `make views` writes the hand-off views (GDS, LEF, Liberty per corner,
netlist, SPEF, SDC) into build/views/. Other targets: `make synth`, `make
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
