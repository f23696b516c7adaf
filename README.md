# nazca-ppc

nazca-ppc is the phasing and prephasing corrector of a DNA base-call chip, in IHP
SG13G2 at 140 MHz. Each core cycle it takes one cluster's four 12-bit intensities,
corrects them for color crosstalk and for phasing, calls the base with a 6-bit quality,
and keeps a 128-bit history record per cluster in SRAM, which a DMA neighbour drains and
reloads. It is four identical hardened partitions (`ppc_partition`, four 256x64 SRAMs
each) around a top-level spine (`nazca_ppc`) that distributes intake, sequences the
banks, merges the calls and runs the least-squares phasing estimator.

![Placed top: four partitions around the spine](doc/images/nazca_ppc_placed.png)

**The design is not signed off.** It is placed at both levels; clock trees, routing,
GDS and the full sign-off run are still open (see Open items).

## Targets and results

Figures are from commit `f690ffa` and its successors up to the commit that carries this
README, at W = 4, slow corner (1.08 V, 125 C) unless stated. The run records are in
runs/.

| target | limit | measured | run |
|---|---|---|---|
| clusters per 1,000 core cycles, workload | at least 1,000 | 1,000 | bench `workload` (sign-off bench) |
| intensity in to call out | at most 24 cycles | 23 | bench `workload` |
| bench runs passing (RTL) | 12 of 12 | 12 of 12 | sign-off `--only bench` |
| partition cells (synthesis) | planned 16,000, size check 48,000 | 16,373 | runs/partition_place.rst |
| top's own cells (synthesis) | planned 12,000, size check 36,000 | 23,573 | runs/top_place.rst |
| partition setup WNS after detailed placement | at least -0.36 ns | +0.33 ns (TNS 0) | runs/partition_place.rst |
| top setup WNS after global placement | at least -0.36 ns | +0.64 ns (TNS 0) | runs/top_place.rst |
| partition start utilization | 52% | 52% of the core at the floorplan; 54% after placement | runs/partition_place.rst |
| die | about 4,120 x 1,700 um | 4,137.12 x 1,742.58 um | runs/top_place.rst |
| placed partition proved equal to the RTL | proof | proved | make partition-equiv |
| RTL coverage by the bench | 90% lines and branches | 98.9% lines, 97.4% branches | sign-off `--only coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 16 of 20 | runs/mutants_tests.rst |
| no control output unknown after reset | four-state check | passes | make xcheck |
| core and reg clocks, IR drop, decap, spares, antennas, DRC, LVS, fill | see the specification | not run yet | |

## Open items

- Clock trees, hold repair, routing, fill, decap, spare groups and GDS at both levels.
- The whole sign-off run in both modes, flat timing across the hierarchy, insertion and
  skew, and the summed IR drop. signoff/pending lists what fails today.
- Coverage is measured from RTL freeze on; the RTL is not frozen.
- The top is twice its planned 12,000 cells; the FIFOs, links and estimator that the
  specification requires hold about 8,150 flops.

## Building and testing

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference model's self-test, the sign-off bench and mutants on the RTL, the
partition through global placement with its floorplan check, the proof of the placed
partition against the RTL, the early sign-off of both levels, the four-state check and
the bench's smoke case at W = 5 and 6. Other targets: `make synth`, `make
partition-place partition-detail`, `make top-place`, `make pictures`.

Tools: the machine's `signoff` command is the project's sign-off, OpenROAD, Verilator and
Python 3. Synthesis, layout, simulation and equivalence run on the tools that tools/
names; tools/README.rst gives their versions and which tool runs each step.

## Documents

- doc/specification.rst: the design, arithmetic, record format, pipeline, memories,
  estimator, floorplan and clocking.
- doc/interface.rst: ports, streams, registers and reset behaviour.
- doc/design_review.rst: review cases and what covers them.
- doc/integration.rst: notes for the chip's integration owner.
- runs/: one record per run that decided something.
