# nazca-ppc

nazca-ppc is the phasing and prephasing corrector of a DNA base-call chip, in IHP
SG13G2 at 140 MHz. Each core cycle it takes one cluster's four 12-bit intensities,
corrects them for color crosstalk and phasing, calls the base with a 6-bit quality and
keeps a 128-bit history record per cluster in SRAM, which a DMA neighbor drains and
reloads. Four identical hardened partitions (`ppc_partition`, four 256x64 SRAMs each)
sit around a top-level spine (`nazca_ppc`) that distributes intake, sequences the
banks, merges the calls and runs the least-squares phasing estimator.

![Filled top of release 1.5: four partitions with their SRAMs (orange) around the spine's cells (green) and Metal3 buses](doc/images/nazca_ppc_top.png)

Release 1.5 mends the register-port front end's handling of a core reset that falls near
a reg_clk edge, and lays the top out again on the same die around the partition of
release 1.2 as it stands. A core reset within a nanosecond of an edge could hang the
port, perform a write mixed from two accesses, or acknowledge a write and perform it
again after the reset. Now only `csr_ack` reads the core reset directly, and every other
register of the front end sees it through synchronizer stages that change on reg_clk
edges. `make frontend-sweep` runs the front end's netlist with its cell delays and sweeps
the fall of `core_rst_n` in 10 ps steps through a write and a read. It passes on 1.5, and
failed on 1.4's front end with 289 failing trials (`make frontend-sweep-old`). The
partition's layout is release 1.2's. Its sign-off, which takes the top's RTL as its
bench, was run again and gave SIGNOFF PASS with the same figures. The top gave SIGNOFF
PASS with 30 checks and `--record`, and every own check of `make signoff` passed, flat
timing once the layout's ECO stage gave the core_clk outputs a hold allowance (record
"Release 1.5 of the top"). The merged, filled top's LVS with the partitions' contents
matched, and its full DRC found only the kit SRAM's own offgrid markers (open items). A
clean clone of `9179b94` rebuilt every result with `make signoff` (same GDS digests, both
levels SIGNOFF PASS with the recorded figures compared, every own check passed), wrote
and read back the views, and gave SIGNOFF PASS at both levels with `--release`: 32
checks each, 3 of 3 and 8 of 8 planted faults caught (record "make signoff from a clean
clone", Release 1.5). Release 1.5 is commit `9179b94` (doc/releases.rst).

## Targets and results

The 1.5 figures come from the build of `0091a0c` (top layout), the top's sign-off with
`--record` on those sources, the partition's on the sources of `4472aee`, and the own
checks run on that build (record "Release 1.5 of the top"). The partition's layout is
release 1.2's, which the build reproduces (GDS `da5880d9...`), and its sign-off figures
are those of release 1.4. The row of the core reset with calls and records in flight
comes from `make reset-drain` and `reset-drain-fault` at `14ab49f` on the 1.5 RTL, and
`make ci` passed with them on a clean clone of `4da3597` (runs/reset_drain.rst). All are at W = 4 and the slow corner (1.08 V, 125 C), with hold
at the fast corner. The records in runs/ give the detail, chiefly "Release 1.5 of the
top", "Release 1.4 of the top", "Top floorplan and grid of release 1.3" and "Release 1.2:
metal-only ECO of the partition".

| target | limit | measured | run |
|---|---|---|---|
| clusters per 1,000 core cycles, workload | at least 1,000 | 1,000 | top sign-off, bench |
| intensity in to call out | at most 24 cycles | 23 | top sign-off, bench |
| register access over a core reset, bench reset sweep | held, never acknowledged in the reset | core resets: 228 accesses, 148 acknowledged before the reset, 80 held and acknowledged after it, 0 lost | top sign-off, bench |
| core reset at any point of an access, front end netlist with cell delays | one outcome of the two that the interface allows, `csr_ack` within 1,500 ns | 28,002 trials in 10 ps steps, 0 failing: 8,114 acknowledged before the reset or with it (at most 0.82 ns after its fall), 19,888 held; 289 failing on release 1.4's front end | make frontend-sweep, frontend-sweep-old |
| core reset with call results and drain records in flight, and from random start states | no call or drain of a lost slot after the reset; the next round's calls and records in place | 144 trials (5 with a call result, 19 with a record on a partition's pin at the reset) and 8 random starts pass; a planted `drain_valid` and a planted `call_valid` kept through reset each fail the sweep and 8 of 8 random starts | make reset-drain, reset-drain-fault (runs/reset_drain.rst, `14ab49f`) |
| partitions leave reset together | on one edge after every reset | estimator case passes with u_part2's reset pin 5 ns late (fails on 1.3) | make reset-skew-variant |
| the top's W reaches the partitions | W = 6 top alone passes | W = 6 smoke case passes (fails on 1.3) | make top-w6-variant |
| top standard cells, synthesis | goal 20,000, ceiling 24,000 | 19,992 and 6,839 flops (19,986 in 1.4) | make synth-top, top sign-off |
| partition standard cells, synthesis | planned 16,000 | 16,387 from the 1.2 RTL; the layout keeps 1.1's cells | partition sign-off |
| die | goal 7.30e6 um2 | 4,137.12 x 1,731.24 um, 7.1623e6 um2, spine 317.52 um (as 1.3) | floorplan stage, top sign-off |
| partition outline | at most 1.399e6 um2 | 1,978.56 x 706.86 um, unchanged | partition sign-off |
| setup and hold, func and shift | not negative | top +0.190 ns and +0.691 ns setup, +0.098 ns hold; partition +0.530 ns and +0.918 ns, +0.074 ns | both sign-offs |
| reset release to the partitions, flat | recovery and removal met | recovery +5.015 ns, removal +1.278 ns (slow); +6.183 ns, +0.449 ns (fast) | make flat-timing |
| core_clk insertion and skew, flat | 5.1 ns, 0.8 ns | 3.608 ns, 0.721 ns (3.755 ns, 0.740 ns in 1.4) | make top-clock-report |
| static IR drop at the workload | top 1.3%, partition 0.3% | 0.506% top, 0.044% partition | both sign-offs |
| power at the workload | estimate 160 mW | 143.3 mW top (143.3 mW in 1.4), 26.2 mW a partition | both sign-offs |
| antennas | zero | 0 at both levels | both sign-offs |
| DRC with density, LVS | clean at each level | clean; the top reads the partitions as black boxes | both sign-offs |
| sign-off verdict | SIGNOFF PASS at each level | partition 30 checks, top 30 checks, both `--record` | both sign-offs |
| flat setup and hold, both levels, func and shift | not negative | func +0.190 ns, +0.083 ns (fast, inside a partition; +0.098 ns at the top's ports); shift +0.692 ns, +0.083 ns | make flat-timing on the sign-off parasitics |
| static IR drop, both levels at 1.25 times the workload power | 2% | 0.687% | make ir-total |
| antennas, each metal counted until a diode joins it | zero | 0 markers in 31 rules at both levels | make strict-antenna, strict-antenna-fault |
| partition in the top's GDS | the signed-off partition GDS | 0 of 56 layers differ | make partition-xor |
| kit's full deck with its extra rules, merged filled top | no marker | 16,384 `metal1_pin_Offgrid`, all in the kit's SRAM cell; 0 others (signoff/pending) | make merged-drc (runs/merged_checks.rst) |
| LVS of the merged filled top with the partitions' contents | match | 1,402,200 devices and 127,733 instances a side, SRAMs at their pins | make merged-lvs (runs/merged_checks.rst) |
| hand-off views | read back within 25 ps | read back in the clean clone of `9179b94`; every port within 0.025 ns of the sign-off at slow and fast (largest 0.0082 ns) | make views, views-check |
| partition density, Activ | 35% at least | 35.21% | kit density deck, build of `0121975` |
| decap share of standard-cell area | at least 5% | 5.43% top, 5.50% partition | make check-final |
| spare groups, farthest flop | about 1%, 150 um | top 1.32%, 143.70 um; partition 1.40%, 145.86 um | make check-final |
| pin to its buffer, routed pin wire | 25 um, 40 um | 20.97 um, 22.98 um | make check-final |
| scan chains shifted | every chain | 27 of 27, longest 850, 850 shift cycles a pattern | make scan-shift |
| store depths | each store one smaller fails its run | 4 of 4 | make store-depths |
| supply sources of the drop analysis | the grid's taps | 12 of 12 | make power-sources |
| equivalence, netlists against the RTL | proved | sign-off: proved but 48 compare points of `u_estimator.u_lq` left to random simulation; make equiv-units: synthesized partition and top and the routed partition proved equal | top sign-off, make equiv-units |
| RTL coverage | 90% lines and branches | top 99.0%, 97.7%; partition 100%, 96.2% | both sign-offs |
| mutants caught | 85% of 30, 70% of 20 in control | top 26 and 16; partition 28 and 18; every survivor answered by argument | both sign-offs |
| `make signoff` from a clean clone | rebuilds and signs off | clone of `9179b94`: same GDS, both levels SIGNOFF PASS (31 checks, record compared), every own check passes, 2 h 3 min | runs/clean_rebuild.rst |
| `signoff run --release`, clean clone | SIGNOFF PASS at both levels | partition 32 checks, 3 of 3 faults; top 32 checks, 8 of 8 faults | runs/clean_rebuild.rst |

## Open items

signoff/pending keeps the `merged-drc` row: on the merged, filled 1.5 top (`2ff6a075...`),
as on those of 1.2 to 1.4, the kit's full deck reported 16,384 `metal1_pin_Offgrid` markers, all inside the kit's SRAM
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
- Flat timing takes the budgets of the core_clk ports from a register inside a partition, which the fast corner clocks about 0.075 ns after the sign-off's reference among the top's registers. The layout's ECO stage gives the core_clk outputs a fixed 0.1 ns of hold for that, and is not told the difference of each layout; flat hold at the top's ports is +0.098 ns (an input), and the first 1.5 layout, without the allowance, read -0.005 ns at `call_data[19]`.
- `make frontend-sweep` moves `core_rst_n` alone, at one phase of core_clk, with the core side in RTL without delays and the front end synthesized alone without wires; metastability is taken as the old or the new value of each flop. No sweep of `reg_rst_n` with cell delays was run.
- `make reset-drain` resets the core at one phase of core_clk, alone, at the minimum length, on the RTL without delays and with every sink ready, and reads no estimator result after a reset. A partition's `est_valid` kept through reset passes it and can show at no port: the stale sample's data is the reset's zero, in the parity that the estimator tracks after reset, and adds zero to every sum. Where all four partitions held a call result at the reset, a `call_valid` kept through reset leaves the calls in order (three of the five such trials).
- The partition's timing view gives `core_rst_n` no removal check (the partition's own constraints take no hold check from it), so the top's sign-off times only recovery at the partitions' reset pins; `make flat-timing` times removal (+0.449 ns, fast).
- The partition's workload power rose from 25.66 to 26.21 mW with the 1.4 top RTL around the same layout. The changed activity lies in the slot wheels' phase decodes, since the stream now meets the wheels at another phase; which paths carry the SRAMs' added power was not traced.

## Building and testing

`make ci` is the test command, which CI runs from a clean checkout: the model's
self-test, the bench and mutants on the RTL, both levels through global placement with
their floorplan checks, the proof of the placed partition, both early sign-offs, the
scan shift of the placed netlists, the four-state check, the smoke case at W = 5 and 6
and with the top alone at W = 6, the estimator case with one partition's reset pin 5 ns
late, the core reset swept through a register access of the front end's netlist with its
cell delays (`make frontend-sweep`) and the same sweep on release 1.4's front end, which
must fail (`make frontend-sweep-old`), the core reset at each cycle of a round of calls
and a drain and from random start states (`make reset-drain`) with its planted faults,
which must fail (`make reset-drain-fault`), and the strict antenna check on its bad input. The partition's sign-off takes the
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
