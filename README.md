# nazca-ppc

nazca-ppc is the phasing and prephasing corrector of a DNA base-call chip, in IHP
SG13G2 at 140 MHz. Each core cycle it takes one cluster's four 12-bit intensities,
corrects them for color crosstalk and for phasing, calls the base with a 6-bit quality,
and keeps a 128-bit history record per cluster in SRAM, which a DMA neighbour drains and
reloads. It is four identical hardened partitions (`ppc_partition`, four 256x64 SRAMs
each) around a top-level spine (`nazca_ppc`) that distributes intake, sequences the
banks, merges the calls and runs the least-squares phasing estimator.

![Routed top: four partitions with their SRAMs (orange) around the spine's cells (green) and Metal3 buses](doc/images/nazca_ppc_top.png)

**Status.** Release 1.2 changes one rule of the base call: a call whose intensity
field is 0 (0 < x1 < 16) now carries quality 0 (specification, Release 1.2). It is a
metal-only ECO of release 1.1 (`2aee65c`), whose base layers are taped out: `make
signoff` rebuilds 1.1 from its unchanged sources, stops unless both GDS files equal the
released ones (eco/release_1_1.sha256), and then joins nine spare gates of the partition
to the call word's quality by wires alone (eco/partition_eco.tcl). No cell is added,
removed, moved or resized, no layer below Metal1 differs from 1.1, and the top's layout
is 1.1's. The partition passed its whole 1.2 sign-off with `--record` and `[frozen]`
(SIGNOFF PASS, 30 checks). The top's 1.2 sign-off passed every
check that ran (29) and ends SIGNOFF OPEN on one item of the sign-off command: its frozen
check refuses a start that equals the final layout byte for byte, which the 1.2 top's
DEF is by design, so the top's frozen figures and their goals stand in signoff/pending
as `tool:` rows, and `make eco-top-frozen` and `make eco-xor` stand in for them. Until
that item is settled the block is not signed off for hand-off at release 1.2 by the
sign-off command's own verdict; release 1.1 stays signed off. Figures below are of
release 1.2 (build of `b0950e2`, sign-off of the ECO configurations) unless a row says
otherwise.

## Targets and results

Figures are at W = 4, the slow corner (1.08 V, 125 C) unless stated. Each row names the
run it comes from; the run records are in runs/. Release 1.2's figures come from the
build of `b0950e2`: the ECO stage, the sign-off of each level on its ECO configuration
(runs/signoff_ppc_partition_eco.txt, runs/signoff_nazca_ppc_eco.txt) and the own checks
of that build (record "Release 1.2: metal-only ECO of the partition"). The top's layout
and its own figures are release 1.1's (sign-off of `059e54a`). Where a row gives an
older release's figure, it says so. The strict antenna figures come from the run of
`a7bd96f` on the same GDS files (runs/strict_antenna.rst), repeated in the release clone. The pictures are of release 1.1's layouts, which
1.2 changes only in 27 wires inside each partition.

| target | limit | measured | run |
|---|---|---|---|
| clusters per 1,000 core cycles, workload | at least 1,000 | 1,000 | sign-off bench, both levels |
| intensity in to call out | at most 24 cycles | 23 | sign-off bench `workload` |
| bench runs passing, RTL and both netlists | 12 of 12 | 12 of 12 | sign-off bench and gatesim |
| partition sign-off, release 1.2 | SIGNOFF PASS | SIGNOFF PASS, 30 checks, `--record`, `[frozen]` on the 1.1 final DEF | runs/signoff_ppc_partition_eco.txt |
| top sign-off, release 1.2 | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, `--record`; frozen and its goals open on a `tool:` row (signoff/pending); 30 checks passed at 1.1 (`059e54a`) | runs/signoff_nazca_ppc_eco.txt |
| release 1.1 base rebuilt | both GDS files equal 1.1's | equal (SHA-256 of eco/release_1_1.sha256); a changed byte stops the ECO | make eco-base (runs/eco_release_1_2.rst) |
| ECO: cells added, removed, moved, resized | 0 | 0, 0, 0, 0 (partition, `[frozen]` with base layers, pins, pin order, outline, clock tree) | partition sign-off |
| ECO: nets rerouted | stated; 0 at the top | 27 in the partition (24 rewired, 3 moved beside them); the top's DEF, netlist and parasitics equal 1.1's | partition sign-off, make eco-top-frozen |
| ECO: layers below Metal1 against 1.1 | no difference | none; 14 metal, via and metal-fill layers differ, at the top only inside the partitions | make eco-xor |
| ECO: routed netlist against the 1.2 RTL and the 1.1 RTL | equal, and not equal | proved equal; proved different at `call_data[10]` | make equiv-units-eco, eco-equiv-old |
| new bench cases on the 1.1 RTL | fail | 135 call errors, one for each directed call with x1 < 16; pass on the 1.2 RTL and both netlists | make eco-bench-old-check, partition sign-off |
| partition setup and hold, extracted | not negative | +0.530 ns, +0.074 ns (fast) | partition sign-off |
| top setup and hold, extracted | not negative | +0.166 ns, +0.101 ns (fast); +0.359 ns, +0.060 ns in 1.0 | top sign-off |
| flat setup and hold, both levels, func | not negative | +0.167 ns, +0.043 ns (fast); +0.014 ns in 1.1 on the same path, which differs only by the reconvergence credit (runs/eco_release_1_2.rst) | make flat-timing-eco on the sign-off parasitics |
| flat setup and hold, both levels, shift | not negative | +1.033 ns, +0.043 ns (fast) | make flat-timing-eco on the sign-off parasitics |
| core_clk insertion, flat | at most 5.1 ns | 3.750 ns; 3.749 ns in 1.1 | make top-clock-report-eco |
| core_clk skew, flat, every flop and SRAM clock pin | at most 0.8 ns | 0.719 ns, as in 1.1 | make top-clock-report-eco |
| SRAM clock ahead of its capture flops | 0.5 to 0.6 ns | 0.550 to 0.574 ns | partition final stage |
| scan chains shifted, routed netlists | every chain | 27 of 27 | make scan-shift-eco |
| longest top chain against the partition chains | within 10% | 868 against 850 (+2.1%); 868 shift cycles a pattern, was 2,170 | make check-top-floorplan, scan-shift |
| partition cells (synthesis) | planned 16,000, check 48,000 | 16,387, fresh synthesis of the 1.2 RTL (the layout keeps 1.1's 16,369) | partition sign-off |
| top's own cells (synthesis) | planned 12,000, check 36,000 | 23,498 | top sign-off |
| partition start utilization | 52% | 52% at the floorplan, 57.4% routed with decap | make check-final |
| port register band behind the throat | at most 65% | 62.6% | make check-final |
| channel between partitions | at most 60 um | 60 um | make check-final |
| partition outline, goal | at most 1,399,000 um2 | 1,978.56 x 706.86 um, 1.3986e6 um2 | partition sign-off |
| die, goal | at most 7,507,000 um2 | 4,137.12 x 1,814.40 um, 7.5064e6 um2 | top sign-off |
| static IR drop, partition | 0.3% | 0.044% | partition sign-off |
| static IR drop, top | 1.3% | 0.500% | top sign-off |
| static IR drop, both levels at 1.25 times the workload power | 2% | 0.680% (0.544% at the workload) | make ir-total-eco |
| power at the workload | estimate 160 mW | 141.7 mW top, 25.7 mW a partition | both sign-offs |
| decap share of standard-cell area | at least 5% | 5.50% partition, 5.43% top | make check-final |
| spare groups, farthest flop by Manhattan distance | about 1%, 150 um | to the nearest unused spare of every kind: 1.40% and 145.9 um partition after the ECO (1.44% and 139.1 um in 1.1); 1.12% and 147.9 um top | make check-final-eco |
| top input pin capacitance, slow | at most 10 fF | 8.25 fF (`csr_wdata[30]`); 200.3 fF (`scan_in[9]`) in 1.0 | views-check (runs/top_pin_buffers.rst) |
| top pin to its buffer, centre to centre | at most 25 um | 20.97 um; clock roots 1.77 um | make check-final, check-top-floorplan |
| top routed wire from a pin to its buffer | at most 40 um | 22.74 um | make check-final |
| top pin buffer cell, every signal pin | `sg13g2_buf_4`, fixed | 269 inputs, 224 outputs; LEF antenna data the buffer's | make check-final, views-check |
| partition views against the netlist | view slack at most 25 ps above | 19.4 ps at most (19.6 ps in 1.1) | make partition-view-check-eco |
| equivalence, synthesized netlist against the RTL | proved | proved at both levels; the sign-off's `rtl` check left 409 and 64 points to simulation | make equiv-units (runs/equivalence_units.rst) |
| antennas | zero | zero at both levels | both sign-offs |
| antennas, each metal counted until a diode joins it (the kit's deck made stricter) | zero | 0 markers in 31 rules at both levels, 1.2 GDS (`da5880d9...`, `6347735d...`) | make strict-antenna, strict-antenna-fault (runs/strict_antenna.rst) |
| DRC with density, LVS | clean at each level | clean at both levels; the top reads the partitions as black boxes | both sign-offs |
| partition in the top's GDS | the signed-off partition GDS | 0 of 56 layers differ | make partition-xor-eco |
| kit's full deck with its extra rules on the merged, filled top | no marker | 16,384 `metal1_pin_Offgrid`, all in the kit's SRAM cell; 0 others (listed in signoff/pending) | make merged-drc (runs/merged_checks.rst) |
| LVS of the merged, filled top with the partitions' contents | match | netlists match: 1,509,066 devices and 134,301 instances on each side, SRAMs compared at their pins (GDS `6347735d...`) | make merged-lvs (runs/merged_checks.rst) |
| partition density, every layer | the kit's rules | Activ 35.21% (35% least), TopMetal2 27.82% (25% least), others with 0.5 points or more | partition sign-off, the kit's density deck on the GDS of `0121975` (doc/tapeout_checklist.rst) |
| RTL coverage by the bench | 90% lines and branches | 98.9% lines, 97.6% branches (top); 100% and 96.2% (partition, with the 1.2 branch's both arms) | both sign-offs |
| mutants caught, partition | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; every survivor answered | partition sign-off, runs/mutants_partition.rst |
| mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20; every survivor answered | top sign-off, runs/mutants_tests.rst |
| own checks, each caught by a planted fault | every check | partition 3 of 3 (changed base, used spares, open scan link); top 8 of 8 (`1212a8f`: clock legs, scan inputs, spares, pin buffer, cut period, partition clock pin, IR levels) | `signoff run --release` of the clean clone (runs/clean_rebuild.rst) |
| hand-off views | every view, read back within 25 ps | release 1.2: read back within 8.6 ps at every corner, from the ECO sign-offs | make views, views-check (runs/eco_release_1_2.rst) |
| `make signoff` from a clean clone | rebuilds and signs off | clone of `63e0c13` (brought to `1212a8f`): 1.1 GDS equal to the released, same 1.2 GDS and views as the working tree, partition SIGNOFF PASS, top SIGNOFF OPEN on the `tool:` rows, every own check passes, 115 min | runs/clean_rebuild.rst |
| `signoff run --release`, clean clone | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 32 checks; top 31 checks pass, 8 of 8 faults caught; SIGNOFF FAIL only on frozen and its goals (the `tool:` rows), since a release lets nothing stay open | runs/clean_rebuild.rst |

## Open items

signoff/pending holds three `tool:` rows of the top's 1.2 sign-off, all from one
cause. The sign-off command's frozen check refuses to compare a start layout that equals
the final one byte for byte, and the 1.2 top's DEF is release 1.1's final DEF by design,
since no top layout stage runs again. The check and the goals that read its figures
(cells added, removed, moved and resized, nets rerouted) therefore did not run at the
top. `make eco-top-frozen` stands in (the top's DEF, netlist and parasitics equal 1.1's
byte for byte), with `make eco-xor` (the top's GDS differs from 1.1's only on metal and
via layers inside the four partitions). Every other check of both levels and every own
check passed. The top's verdict is SIGNOFF OPEN, so the block is not signed off for
hand-off at release 1.2 by the sign-off command; release 1.1 stays signed off.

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
- The kit's full deck with its extra rules on the merged, filled top of release 1.2
  found only the kit SRAM's 16,384 `metal1_pin_Offgrid` markers (above). The LVS of
  that GDS with the partitions' contents (`make merged-lvs`) matched; its SRAMs are boxes
  compared at their pins. It runs the kit's deck behind a hook of ours that keeps the
  boxes from the deck's purge, with the fill shapes left out after a check that none
  touches a drawn shape (runs/merged_checks.rst).
- After the ECO the farthest flop is 145.86 um from an unused spare NAND2, against the
  150 um target; a second ECO near the base-call unit has little reach left.
- The paths through the ECO's nets are reported on their own in functional mode only;
  shift mode is judged by the sign-off's worst path into the same register pins.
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
  synthesized netlists, the partition view check and the strict antenna check;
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
netlists, the four-state check, the bench's smoke case at W = 5 and 6, and the strict
antenna check on its bad input (`make strict-antenna-fault`).

`make signoff` rebuilds release 1.1 of both levels to GDS, stops unless both GDS files
match the released digests, applies the 1.2 ECO, and runs both levels' ECO sign-offs and
the own checks (`make top-clock-report-eco`, `scan-shift-eco`, `check-final-eco`,
`flat-timing-eco` on the sign-off's parasitics, `ir-total-eco`, `partition-xor-eco`,
`eco-xor`, `eco-top-frozen`, `equiv-units-eco`, `eco-equiv-old`, `eco-bench-old-check`,
`partition-view-check-eco`, `strict-antenna-fault`, `strict-antenna`);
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
