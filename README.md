# nazca-ppc

nazca-ppc is the phasing and prephasing corrector of a DNA base-call chip, in IHP
SG13G2 at 140 MHz. Each core cycle it takes one cluster's four 12-bit intensities,
corrects them for color crosstalk and phasing, calls the base with a 6-bit quality and
keeps a 128-bit history record per cluster in SRAM, which a DMA neighbor drains and
reloads. Four identical hardened partitions (`ppc_partition`, four 256x64 SRAMs each)
sit around a top-level spine (`nazca_ppc`) that distributes intake, sequences the
banks, merges the calls and runs the least-squares phasing estimator.

![Filled top of release 1.4: four partitions with their SRAMs (orange) around the spine's cells (green) and Metal3 buses](doc/images/nazca_ppc_top.png)

Release 1.4 mends three faults of the top's RTL of release 1.3 and lays the top out
again on the same die, around the partition of release 1.2 as it stands: a register
access acknowledged after the core had entered reset is now held over the reset, the
top and the four partitions leave reset on one edge from the top's synchronizer, and
the partitions take the top's W. Each fault has a test that failed on the 1.3 RTL and
passes now (the bench's reset sweep, `make reset-skew-variant`, `make top-w6-variant`).
Both levels are signed off on the working tree's build: the partition
(signoff/ppc_partition_eco.toml) and the top (signoff/nazca_ppc.toml) each gave SIGNOFF
PASS with 30 checks and `--record`, and every own check of `make signoff` passed.
The merged, filled top's LVS with the partitions' contents matched, and its full DRC
found only the kit SRAM's own offgrid markers (open items). A clean clone of `87b72df`
rebuilt every result with `make signoff` (same GDS digests, both levels SIGNOFF PASS
with the recorded figures compared, every own check passed), wrote and read back the
views, and gave SIGNOFF PASS at both levels with `--release`: 32 checks each, 3 of 3
and 8 of 8 planted faults caught (record "make signoff from a clean clone", Release 1.4).
Release 1.4 is commit `f3fc8d6` (doc/releases.rst).

## Targets and results

The 1.4 figures come from the build of `bd345ef` (top layout), its sign-offs with
`--record` on the sources of `8d404c4` and the own checks run on that build (record
"Release 1.4 of the top"). The partition's layout is release 1.2's, which the build
reproduces (GDS `da5880d9...`); its figures are those of its 1.2 sign-off but for power,
which its 1.4 sign-off measured with the new top RTL around it. All are at W = 4 and the
slow corner (1.08 V, 125 C), with hold at the fast corner. The records in runs/ give the
detail, chiefly "Release 1.4 of the top", "Top floorplan and grid of release 1.3" and
"Release 1.2: metal-only ECO of the partition".

| target | limit | measured | run |
|---|---|---|---|
| clusters per 1,000 core cycles, workload | at least 1,000 | 1,000 | top sign-off, bench |
| intensity in to call out | at most 24 cycles | 23 | top sign-off, bench |
| register access over a core reset, reset sweep | held, never acknowledged in the reset | 214 accesses, 134 acknowledged before the reset, 0 after, 80 held | top sign-off, bench |
| partitions leave reset together | on one edge after every reset | estimator case passes with u_part2's reset pin 5 ns late (fails on 1.3) | make reset-skew-variant |
| the top's W reaches the partitions | W = 6 top alone passes | W = 6 smoke case passes (fails on 1.3) | make top-w6-variant |
| top standard cells, synthesis | goal 20,000, ceiling 24,000 | 19,986 and 6,839 flops (19,963 and 6,835 in 1.3) | make synth-top, top sign-off |
| partition standard cells, synthesis | planned 16,000 | 16,387 from the 1.2 RTL; the layout keeps 1.1's cells | partition sign-off |
| die | goal 7.30e6 um2 | 4,137.12 x 1,731.24 um, 7.1623e6 um2, spine 317.52 um (as 1.3) | floorplan stage, top sign-off |
| partition outline | at most 1.399e6 um2 | 1,978.56 x 706.86 um, unchanged | partition sign-off |
| setup and hold, func and shift | not negative | top +0.160 ns and +1.098 ns setup, +0.097 ns hold; partition +0.530 ns and +0.918 ns, +0.074 ns | both sign-offs |
| reset release to the partitions, flat | recovery and removal met | recovery +5.042 ns, removal +1.018 ns (slow); +6.224 ns, +0.365 ns (fast) | make flat-timing |
| core_clk insertion and skew, flat | 5.1 ns, 0.8 ns | 3.755 ns, 0.740 ns (3.628 ns, 0.715 ns in 1.3) | make top-clock-report |
| static IR drop at the workload | top 1.3%, partition 0.3% | 0.558% top, 0.044% partition | both sign-offs |
| power at the workload | estimate 160 mW | 143.3 mW top (140.4 mW in 1.3), 26.2 mW a partition (25.7 mW in 1.3) | both sign-offs |
| antennas | zero | 0 at both levels | both sign-offs |
| DRC with density, LVS | clean at each level | clean; the top reads the partitions as black boxes | both sign-offs |
| sign-off verdict | SIGNOFF PASS at each level | partition 30 checks, top 30 checks, both `--record` | both sign-offs |
| flat setup and hold, both levels, func and shift | not negative | func +0.160 ns, +0.024 ns (fast, `call_data[8]`); shift +1.098 ns, +0.024 ns | make flat-timing on the sign-off parasitics |
| static IR drop, both levels at 1.25 times the workload power | 2% | 0.752% | make ir-total |
| antennas, each metal counted until a diode joins it | zero | 0 markers in 31 rules at both levels | make strict-antenna, strict-antenna-fault |
| partition in the top's GDS | the signed-off partition GDS | 0 of 56 layers differ | make partition-xor |
| kit's full deck with its extra rules, merged filled top | no marker | 16,384 `metal1_pin_Offgrid`, all in the kit's SRAM cell; 0 others (signoff/pending) | make merged-drc (runs/merged_checks.rst) |
| LVS of the merged filled top with the partitions' contents | match | 1,405,484 devices and 128,467 instances a side, SRAMs at their pins | make merged-lvs (runs/merged_checks.rst) |
| hand-off views | read back within 25 ps | read back; every port within 0.025 ns of the sign-off at slow and fast (largest 0.0229 ns) | make views, views-check |
| partition density, Activ | 35% at least | 35.21% | kit density deck, build of `0121975` |
| decap share of standard-cell area | at least 5% | 5.41% top, 5.50% partition | make check-final |
| spare groups, farthest flop | about 1%, 150 um | top 1.34%, 146.70 um; partition 1.40%, 145.86 um | make check-final |
| pin to its buffer, routed pin wire | 25 um, 40 um | 24.33 um, 24.84 um | make check-final |
| scan chains shifted | every chain | 27 of 27, longest 850, 850 shift cycles a pattern | make scan-shift |
| store depths | each store one smaller fails its run | 4 of 4 | make store-depths |
| supply sources of the drop analysis | the grid's taps | 12 of 12 | make power-sources |
| equivalence, netlists against the RTL | proved | sign-off: proved but 48 compare points of `u_estimator.u_lq` left to random simulation; make equiv-units: synthesized partition and top and the routed partition proved equal | top sign-off, make equiv-units |
| RTL coverage | 90% lines and branches | top 98.9%, 97.6%; partition 100%, 96.2% | both sign-offs |
| mutants caught | 85% of 30, 70% of 20 in control | top 26 and 16; partition 28 and 18; every survivor answered by argument | both sign-offs |
| `make signoff` from a clean clone | rebuilds and signs off | clone of `87b72df`: same GDS, both levels SIGNOFF PASS (31 checks, record compared), every own check passes, 1 h 48 min | runs/clean_rebuild.rst |
| `signoff run --release`, clean clone | SIGNOFF PASS at both levels | partition 32 checks, 3 of 3 faults; top 32 checks, 8 of 8 faults | runs/clean_rebuild.rst |

## Open items

signoff/pending keeps the `merged-drc` row: on the merged, filled 1.4 top (`6669e773...`),
as on 1.2's and 1.3's, the kit's full deck reported 16,384 `metal1_pin_Offgrid` markers, all inside the kit's SRAM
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
- The flat fast hold at the top's outputs is +0.024 ns (`call_data[8]`; +0.003 ns in 1.3), against a 0 ns minimum budget for the neighbour; the top's own sign-off reads +0.097 ns.
- The partition's timing view gives `core_rst_n` no removal check (the partition's own constraints take no hold check from it), so the top's sign-off times only recovery at the partitions' reset pins; `make flat-timing` times removal (+0.365 ns, fast).
- The front end's state registers sample the acknowledge and active levels that a core reset clears asynchronously. A core reset within the setup window of the reg_clk edge that would acknowledge may be resolved either way, or leave those registers in disagreement; the bench applies resets clear of the clock edges, and no check covers that window.
- The partition's workload power rose from 25.66 to 26.21 mW with the 1.4 top RTL around the same layout. The changed activity lies in the slot wheels' phase decodes, since the stream now meets the wheels at another phase; which paths carry the SRAMs' added power was not traced.

## Building and testing

`make ci` is the test command, which CI runs from a clean checkout: the model's
self-test, the bench and mutants on the RTL, both levels through global placement with
their floorplan checks, the proof of the placed partition, both early sign-offs, the
scan shift of the placed netlists, the four-state check, the smoke case at W = 5 and 6
and with the top alone at W = 6, the estimator case with one partition's reset pin 5 ns
late, and the strict antenna check on its bad input. The partition's sign-off takes the
top's RTL as its bench with the partitions at their own W (`make partition-bench`).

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
