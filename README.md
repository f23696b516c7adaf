# nazca-ppc

nazca-ppc is the phasing and prephasing corrector of a DNA base-call chip, in IHP
SG13G2 at 140 MHz. Each core cycle it takes one cluster's four 12-bit intensities,
corrects them for color crosstalk and phasing, calls the base with a 6-bit quality and
keeps a 128-bit history record per cluster in SRAM, which a DMA neighbor drains and
reloads. Four identical hardened partitions (`ppc_partition`, four 256x64 SRAMs each)
sit around a top-level spine (`nazca_ppc`) that distributes intake, sequences the
banks, merges the calls and runs the least-squares phasing estimator.

![Filled top of release 1.3: four partitions with their SRAMs (orange) around the spine's cells (green) and Metal3 buses](doc/images/nazca_ppc_top.png)

Release 1.3 sizes the top's stores from their worst case and lays the top out again on
a smaller spine and die, around the partition of release 1.2 as it stands. Both levels
are signed off on the working tree's build: the partition (signoff/ppc_partition_eco.toml)
and the top on its ordinary configuration (signoff/nazca_ppc.toml) each gave SIGNOFF
PASS with 30 checks and `--record`, and every own check of `make signoff` passed. The
merged, filled top's LVS with the partitions' contents matched, and its full DRC found
only the kit SRAM's own offgrid markers (open items). A clean clone of `2964f57` rebuilt
every result with `make signoff` (same GDS digests, both levels SIGNOFF PASS with the
recorded figures compared, every own check passed), wrote and read back the views, and
gave SIGNOFF PASS at both levels with `--release`: 32 checks each, 3 of 3 and 8 of 8
planted faults caught (record "make signoff from a clean clone", Release 1.3). Release
1.3 is commit `922187d` (doc/releases.rst).

## Targets and results

The 1.3 figures come from the build of `a321027` (top RTL of `00a36d0`), its sign-offs
with `--record` on the configuration of `2964f57` (record "Sign-off of release 1.3") and
the own checks run on that build. The partition's figures are
release 1.2's (build of `b0950e2`), which the 1.3 build reproduces byte for byte. All
are at W = 4 and the slow corner (1.08 V, 125 C), with hold at the fast corner. The
records in runs/ give the detail, chiefly "Top area recovery", "Top floorplan and grid
of release 1.3", "First full top run of release 1.3" and "Release 1.2: metal-only ECO
of the partition".

| target | limit | measured | run |
|---|---|---|---|
| clusters per 1,000 core cycles, workload | at least 1,000 | 1,000 | top sign-off, bench |
| intensity in to call out | at most 24 cycles | 23 | top sign-off, bench |
| top standard cells, synthesis | goal 20,000, ceiling 24,000 | 19,963 and 6,835 flops (23,498 and 8,803 in 1.2) | make synth-top, top sign-off |
| partition standard cells, synthesis | planned 16,000 | 16,387 from the 1.2 RTL; the layout keeps 1.1's cells | partition sign-off 1.2 |
| die | goal 7.30e6 um2 | 4,137.12 x 1,731.24 um, 7.1623e6 um2 (7.5064e6 in 1.2), spine 317.52 um | floorplan stage, top sign-off |
| partition outline | at most 1.399e6 um2 | 1,978.56 x 706.86 um, unchanged | partition sign-off 1.2 |
| setup and hold, func and shift | not negative | top +0.139 ns and +0.744 ns setup, +0.103 ns hold; partition +0.530 ns and +0.918 ns, +0.074 ns | both sign-offs |
| core_clk insertion and skew, flat | 5.1 ns, 0.8 ns | 3.628 ns, 0.715 ns (3.750 ns, 0.719 ns in 1.2) | make top-clock-report |
| static IR drop at the workload | top 1.3%, partition 0.3% | 0.496% top, 0.044% partition | both sign-offs |
| power at the workload | estimate 160 mW | 140.4 mW top (141.7 mW in 1.2), 25.7 mW a partition | both sign-offs |
| antennas | zero | 0 at both levels | both sign-offs |
| DRC with density, LVS | clean at each level | clean; the top reads the partitions as black boxes | both sign-offs |
| sign-off verdict | SIGNOFF PASS at each level | partition 30 checks, top 30 checks, both `--record` | both sign-offs (record "Sign-off of release 1.3") |
| flat setup and hold, both levels, func and shift | not negative | func +0.138 ns, +0.003 ns (fast, `call_data[27]`); shift +0.744 ns, +0.003 ns | make flat-timing on the sign-off parasitics |
| static IR drop, both levels at 1.25 times the workload power | 2% | 0.675% | make ir-total |
| antennas, each metal counted until a diode joins it | zero | 0 markers in 31 rules at both levels | make strict-antenna, strict-antenna-fault |
| partition in the top's GDS | the signed-off partition GDS | 0 of 56 layers differ | make partition-xor |
| kit's full deck with its extra rules, merged filled top | no marker | 16,384 `metal1_pin_Offgrid`, all in the kit's SRAM cell; 0 others (signoff/pending) | make merged-drc (runs/merged_checks.rst) |
| LVS of the merged filled top with the partitions' contents | match | 1,403,670 devices and 127,945 instances a side, SRAMs at their pins | make merged-lvs (runs/merged_checks.rst) |
| hand-off views | read back within 25 ps | read back; every port within 0.025 ns of the sign-off at slow and fast | make views, views-check |
| partition density, Activ | 35% at least | 35.21% | kit density deck, build of `0121975` |
| decap share of standard-cell area | at least 5% | 5.42% top, 5.50% partition | make check-final |
| spare groups, farthest flop | about 1%, 150 um | top 1.29%, 142.62 um; partition 1.40%, 145.86 um | make check-final |
| pin to its buffer, routed pin wire | 25 um, 40 um | 24.33 um, 25.26 um | make check-final |
| scan chains shifted | every chain | 27 of 27, longest 850, 850 shift cycles a pattern | make scan-shift |
| store depths | each store one smaller fails its run | 4 of 4 | make store-depths |
| supply sources of the drop analysis | the grid's taps | 12 of 12 | make power-sources |
| equivalence, netlists against the RTL | proved | sign-off: proved but 48 compare points of `u_estimator.u_lq` left to random simulation; make equiv-units: synthesized partition and top and the routed partition proved equal | top sign-off, make equiv-units |
| RTL coverage | 90% lines and branches | top 98.9%, 97.6%; partition 100%, 96.2% | both sign-offs |
| mutants caught | 85% of 30, 70% of 20 in control | top 26 and 16; partition 28 and 18; every survivor answered by argument | both sign-offs |
| partition ECO against release 1.2 | equal | GDS (`da5880d9...`), views, DEF, netlist and SPEF equal | ECO stage, build of `a321027` |
| `make signoff` from a clean clone | rebuilds and signs off | clone of `2964f57`: same GDS, both levels SIGNOFF PASS (31 checks, record compared), every own check passes, 1 h 40 min | runs/clean_rebuild.rst |
| `signoff run --release`, clean clone | SIGNOFF PASS at both levels | partition 32 checks, 3 of 3 faults; top 32 checks, 8 of 8 faults | runs/clean_rebuild.rst |

## Open items

signoff/pending keeps the `merged-drc` row: on the merged, filled 1.3 top (`4093c2fd...`),
as on 1.2's, the kit's full deck reported 16,384 `metal1_pin_Offgrid` markers, all inside the kit's SRAM
cell `RM_IHPSG13_1P_BLDRV`, which is taken as it is. Weaknesses that stay:

- The partition's Activ density is 35.21% against a 35% minimum.
- The partition's views lie up to 20 ps optimistic against its netlist (the check allows 25 ps).
- The partition's own flow stages extract with the platform's near-zero via resistance.
- `make equiv-units` covers functional mode only and pairs no registers.
- Four mutants of each level and draw survive that no legal input reaches.
- The scan shift simulation runs without delays.
- The simulator exits 0 on a failing bench, so every rule that runs it reads its log's last line.
- After the 1.2 ECO the partition's farthest flop is 145.86 um from an unused spare.
- The 1.2 ECO's paths are reported on their own in functional mode only.
- The sign-off's `rtl` check leaves 48 compare points of `u_estimator.u_lq` to 20,000 random cycles.
- The flat fast hold at the top's outputs is +0.003 ns (`call_data[27]`, +0.043 ns in 1.2), against a 0 ns minimum budget for the neighbour; the top's own sign-off reads +0.103 ns.

## Building and testing

`make ci` is the test command, which CI runs from a clean checkout: the model's
self-test, the bench and mutants on the RTL, both levels through global placement with
their floorplan checks, the proof of the placed partition, both early sign-offs, the
scan shift of the placed netlists, the four-state check, the smoke case at W = 5 and 6
and the strict antenna check on its bad input.

`make signoff` rebuilds the 1.1 partition, stops unless its GDS equals the released
digest, applies the 1.2 ECO, lays the top out on the ECO partition's views, signs off
both levels (signoff/ppc_partition_eco.toml, signoff/nazca_ppc.toml) and runs the own
checks. `make views` then writes the hand-off views (GDS, LEF, Liberty and SPEF per
corner, netlists, SDC per mode, manifest) into build/views from the signed-off
databases, and `make views-check` reads them back. The machine's `signoff` command is
the sign-off, and only its SIGNOFF PASS signs a level off. tools/README.rst names the
tool of each step and its version. doc/ holds the specification, interface, integration
notes, design review, release list and tapeout checklist, and runs/ the run table and
records.
