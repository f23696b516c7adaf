Runs
====

One row per run that decided something. WNS, TNS and hold are setup and hold slack at
the slow corner in ns (ideal clocks before the clock tree); area is in um2 (partition:
with its four SRAMs; top: its own standard cells). Overflow and DRC are counted from
global and detailed routing. The record beside each row
gives the paths, the cause and the fix. Later rows give each figure at the slow corner
of the flow's extracted timing; sign-off figures are in signoff.csv.

=======  ======================  =========  ==========  ======  =======  =====  ========  =====  =======  ====================
commit   record                  level      stage       W       WNS      TNS    hold      ovfl   DRC      area
=======  ======================  =========  ==========  ======  =======  =====  ========  =====  =======  ====================
6dca93f  synthesis_w.rst         partition  synthesis   4/5/6   n/m      n/m    n/m       n/r    n/r      663,202 / 674,388 /
                                                                                                          682,871
045bb52  partition_place.rst     partition  detailed    4       -0.61    -4.87  -0.33     n/r    n/r      736,446
119a1ee  partition_place.rst     partition  detailed    4       +0.33    0      -0.36     n/r    n/r      737,259
045bb52  top_place.rst           top        global      4       -2.35    -188   +0.02     n/r    n/r      619,440
f690ffa  top_place.rst           top        global      4       +0.64    0      +0.02     n/r    n/r      645,888
7c516f9  bench_first.rst         block      RTL bench   4       n/a      n/a    n/a       n/a    n/a      12 of 12 runs pass, 1,000 clusters per kcycle, 22 cycles
ffae096  mutants_tests.rst       block      mutants     4       n/a      n/a    n/a       n/a    n/a      26 of 30 caught over all modules, 16 of 20 in control
b4069ea  partition_route.rst     partition  final       4       +0.71    0      +0.07 f   0      0        765,975
b4069ea  partition_route.rst     partition  sign-off    4       +0.63    0      +0.06 f   0      0        28 of 29 checks pass
14fd2fb  top_route.rst           top        final       4       +0.48    0      +0.09 f   0 (a)  0        849,328
f17f0ca  top_signoff.rst         top        sign-off    4       pass     0      pass      0 (a)  open     all checks but drc, record
9928044  clock_closure.rst       partition  final       4       +0.75    0      +0.08 f   0      0        SRAM leads trimmed, window 0.727 ns
16120dd  signoff_ppc_partition   partition  sign-off    4       +0.70    0      +0.05 f   0      0        SIGNOFF PASS, 28 checks
7d2ea6b  flat_timing.rst         block      flat        4       +0.45    0      +0.03 f   n/a    n/a      4 of 4 sessions pass, skew 0.740 ns
16120dd  scan_shift.rst          block      scan shift  4       n/a      n/a    n/a       n/a    n/a      21 of 21 chains pass
dc69d50  final_checks.rst        both       final       4       n/a      n/a    n/a       n/a    n/a      0 faults; no cell in the throat
e4f55d1  clock_closure.rst       partition  final       4       +0.67    0      +0.08 f   1 (b)  0        throat band 62.1%
1ba95e3  clock_closure.rst       block      flat        4       +0.37    0      +0.07 f   n/a    n/a      shift reset -0.162 before the split, +1.608 after
dd07dd9  top_fill.rst            top        fill        4       n/a      n/a    n/a       n/a    n/a      density rules met by the kit's deck
2546d0c  mutants_partition.rst   partition  mutants     4       n/a      n/a    n/a       n/a    n/a      28 of 30 and 18 of 20 caught
1ba95e3  clock_closure.rst       partition  sign-off    4       pass     0      pass      n/a    n/a      fail electrical (port_buffers), stopped
dd07dd9  clock_closure.rst       top        sign-off    4       pass     0      pass      n/a    n/a      error lvs (partition run unfinished), stopped
6c36707  clock_closure.rst       both       final       4       +0.42    0      +0.06 f   n/a    n/a      flat skew 0.634 ns; throat band over 65%
6c36707  partition_density.rst   partition  sign-off    4       +0.60    0      +0.09 f   0      0        fail drc (AFil.g, Activ 34.40%)
278d072  partition_density.rst   partition  sign-off    4       +0.56    0      +0.08 f   0      0        fail on a stale pending row only
278d072  partition_density.rst   both       final       4       +0.49    0      +0.04 f   n/a    n/a      own checks pass; throat band 62.5%
ef3deb7  signoff_ppc_partition   partition  sign-off    4       +0.56    0      +0.08 f   0      0        SIGNOFF PASS, 28 checks
ef3deb7  top_signoff.rst         top        sign-off    4       +0.29    0      +0.04 f   0      0        fail drc (M3Fil.h, 4 windows)
99020d1  signoff_nazca_ppc       top        sign-off    4       +0.29    0      +0.04 f   0      0        SIGNOFF PASS, 30 checks
99020d1  top_signoff.rst         block      flat        4       +0.29    0      +0.05 f   n/a    n/a      4 of 4 sessions pass, sign-off RC
ef3deb7  clean_rebuild.rst       both       make        4       n/a      n/a    n/a       n/a    n/a      clean clone: top built on placed views
99020d1  clean_rebuild.rst       both       make        4       +0.29    0      +0.04 f   0      0        clean clone: same GDS; all pass but top record
6436858  partition_fill_top.rst  both       fill        4       n/a      n/a    n/a       n/a    0        XOR 0 of 56 layers; kit deck: offgrid only
6436858  spares_and_chains.rst   top        final       4       +0.54    0      +0.07     0      0        60 spare groups 147.5 um; chains 868
6436858  top_signoff.rst         partition  sign-off    4       +0.56    0      +0.08 f   0      0        SIGNOFF PASS, 29 checks
637f83f  top_signoff.rst         top        sign-off    4       +0.11    0      +0.05 f   0      0        SIGNOFF PASS, 30 checks (layout 6436858)
6436858  own_check_faults.rst    both       own checks  4       +0.11    0      +0.01 f   n/a    n/a      flat, sign-off RC; IR sum 0.633%; 8 faults
6436858  views.rst               top        views       4       +0.11    0      +0.05 f   n/a    n/a      views written; read-back fails at 25 ps
370c6e4  mutants_tests.rst       both       mutants     4       n/a      n/a    n/a       n/a    n/a      12 survivors answered by argument
0121975  review_fixes.rst        partition  sign-off    4       +0.53    0      +0.07 f   0      0        SIGNOFF PASS, 29 checks
0121975  review_fixes.rst        top        sign-off    4       n/a      n/a    n/a       n/a    n/a      run beside the partition's: lvs error
0121975  review_fixes.rst        both       own checks  4       +0.36    0      +0.04 f   n/a    0        flat; skew 0.728 ns; reach 148.9 um
3bf16ef  own_check_faults.rst    both       release     4       +0.11    0      +0.05 f   0      0        trial --release: 31 and 32 checks pass
0150563  review_fixes.rst        top        sign-off    4       +0.36    0      +0.06 f   0      0        SIGNOFF PASS, 30 checks (layout 0121975)
0150563  review_fixes.rst        both       own checks  4       +0.36    0      +0.06 f   n/a    n/a      IR sum 0.546%, 0.682% at 1.25 times
0150563  views.rst               top        views       4       +0.36    0      +0.06 f   n/a    n/a      views written; read-back: scan_in[9] over 25 ps
1718dcc  clean_rebuild.rst       both       make        4       +0.36    0      +0.06 f   0      0        clean clone: same GDS; both pass, own checks pass
1718dcc  clean_rebuild.rst       both       release     4       +0.36    0      +0.06 f   0      0        --release: 31 and 32 checks pass, 8 faults caught; release 1.0
0121975  partition_fill_top.rst  both       kit deck    4       n/a      n/a    n/a       n/a    0        offgrid 1,024 a SRAM; 0 with the kit cell cleared
0121975  tapeout_checklist       partition  density     4       n/a      n/a    n/a       n/a    n/a      kit density deck: Activ 35.21%, all layers met
53d73d5  equivalence_units.rst   both       equiv       4       n/a      n/a    n/a       n/a    n/a      synthesized netlists proved at both levels
8430ad7  partition_view.rst      partition  views       4       n/a      n/a    n/a       n/a    n/a      views of corner parasitics: 0 of 438 ports over
af322d1  top_pin_buffers.rst     top        final       4       -0.07    n/m    +0.06 f   0      0        first pin buffers: RCX shorts, 70 um stubs
af322d1  top_pin_buffers.rst     top        final       4       +0.46    0      +0.10 f   0      0        857,745; pin buffers within 21 um, ECO
53d73d5  signoff_ppc_partition   partition  sign-off    4       +0.53    0      +0.07 f   0      0        SIGNOFF PASS, 29 checks, --record
059e54a  signoff_nazca_ppc       top        sign-off    4       +0.17    0      +0.10 f   0      0        SIGNOFF PASS, 30 checks, --record
25aae47  top_pin_buffers.rst     both       own checks  4       +0.17    0      +0.01 f   n/a    0        flat; skew 0.719 ns; IR sum 0.680%; deck offgrid only
25aae47  views.rst               top        views       4       +0.17    0      +0.10 f   n/a    n/a      read-back passes, 8.6 ps at most; inputs 8.25 fF
1718dcc  clean_rebuild.rst       both       make        4       n/a      n/a    n/a       n/a    n/a      clone rebuilt today: same GDS as release 1.0
2aee65c  clean_rebuild.rst       both       make        4       +0.17    0      +0.10 f   0      0        clean clone: same GDS and views; all pass
2aee65c  clean_rebuild.rst       both       release     4       +0.17    0      +0.10 f   0      0        --release: 31 and 32 checks, 9 faults caught
b0950e2  eco_release_1_2.rst     partition  ECO         4       +0.63    0      +0.07 f   0      0        9 spares, 24 nets rewired; reach 145.86 um
b0950e2  eco_release_1_2.rst     partition  sign-off    4       +0.53    0      +0.07 f   0      0        fail goals: formula named as a figure
b0950e2  eco_release_1_2.rst     top        sign-off    4       +0.17    0      +0.10 f   0      0        beside the partition's: errors; frozen
b0950e2  signoff_ppc_partition   partition  sign-off    4       +0.53    0      +0.07 f   0      0        SIGNOFF PASS, 30 checks, [frozen], --record
         _eco.txt
b0950e2  signoff_nazca_ppc_eco   top        sign-off    4       +0.17    0      +0.10 f   0      0        OPEN: 29 pass; frozen refuses equal start
b0950e2  eco_release_1_2.rst     both       own checks  4       +0.17    0      +0.04 f   n/a    0        flat; skew 0.719 ns; IR sum 0.680%; XOR pass
b0950e2  eco_release_1_2.rst     top        views       4       +0.17    0      +0.10 f   n/a    n/a      read-back passes, 8.6 ps at most
b0950e2  merged_checks.rst       top        kit deck    4       n/a      n/a    n/a       n/a    16,384   extra rules: SRAM offgrid only, 0 others
b0950e2  merged_checks.rst       top        LVS         4       n/a      n/a    n/a       n/a    n/a      merged with partitions: netlists match
63e0c13  clean_rebuild.rst       both       make        4       +0.17    0      +0.10 f   0      0        clone: 1.1 GDS as released; same 1.2 GDS
b618fdb  clean_rebuild.rst       partition  release     4       +0.53    0      +0.07 f   0      0        SIGNOFF PASS, 32 checks, 3 of 3 faults
870bee8  clean_rebuild.rst       top        release     4       +0.17    0      +0.10 f   0      0        7 of 8 faults: cut period restarts layout
1212a8f  clean_rebuild.rst       top        release     4       +0.17    0      +0.10 f   0      0        31 pass, 8 of 8 faults; frozen tool rows
5ba0c13  eco_release_1_2.rst     top        frozen      n/a     n/a      n/a    n/a       n/a    n/a      signoff 1.6d still refuses equal start; tool rows stay
a7bd96f  strict_antenna.rst      both       antenna     8       n/a      n/a    n/a       n/a    0        strict deck on 1.2 GDS: 0 markers both levels
102e494  clean_rebuild.rst       both       antenna     8       n/a      n/a    n/a       n/a    0        release clone: fault caught, 0 markers both levels
328091e  top_area_recovery.rst   top        synthesis   4       n/m      n/m    n/m       n/r    n/r      573,427; 23,498 cells, 8,803 flops (release 1.2)
00a36d0  top_area_recovery.rst   top        synthesis   4       n/m      n/m    n/m       n/r    n/r      456,836; 19,963 cells, 6,835 flops
00a36d0  top_area_recovery.rst   top        breakdown   4       n/a      n/a    n/a       n/a    n/a      by unit: drain 4,793 cells (7,206), call 1,989 (2,664)
00a36d0  top_area_recovery.rst   block      RTL bench   4       n/a      n/a    n/a       n/a    n/a      13 of 13 pass; every store one smaller fails its run
a321027  top_floorplan_1_3.rst   top        floorplan   4       n/m      n/m    n/m       n/a    n/a      die 7.1623e6 um2, spine 317.52 um; 34 TopMetal2 pairs
a321027  top_closure_1_3.rst     top        final       4       +0.55    0      +0.10 f   0 (c)  0        688,403; skew 0.715 ns; 27 chains, 850 a pattern
23e20c1  signoff_1_3.rst         top        sign-off    4       +0.14    0      +0.10 f   0      0        FAIL: 29 pass; levels, partition report older
2964f57  signoff_1_3.rst         partition  sign-off    4       +0.53    0      +0.07 f   0      0        SIGNOFF PASS, 30 checks, --record
2964f57  signoff_1_3.rst         top        sign-off    4       +0.14    0      +0.10 f   0      0        SIGNOFF PASS, 30 checks, --record
2964f57  clean_rebuild.rst       both       clone       4       +0.14    0      +0.10 f   0      0        make signoff: same GDS, both PASS, every own check
2964f57  clean_rebuild.rst       both       --release   4       +0.14    0      +0.10 f   0      0        PASS 32 and 32 checks, faults 3 of 3 and 8 of 8
a321027  merged_checks.rst       top        merged      4       n/a      n/a    n/a       n/a    0 (d)    LVS match, 1,403,670 devices a side
f29b36d  release_1_4.rst         block      RTL bench   4       n/a      n/a    n/a       n/a    n/a      reset sweep as specified fails on the 1.3 RTL
0dd448d  release_1_4.rst         block      RTL bench   4       n/a      n/a    n/a       n/a    n/a      W = 6 top and late-reset variants fail on 1.3
85f65c4  release_1_4.rst         block      RTL bench   4       n/a      n/a    n/a       n/a    n/a      sweep and both variants pass after the mends
bd345ef  release_1_4.rst         top        final       4       +0.55    0      +0.10 f   0 (e)  0        693,946; skew 0.740 ns; 27 chains, 850 a pattern
bd345ef  release_1_4.rst         partition  sign-off    4       +0.53    0      +0.07 f   0      0        FAIL: bench overrides W; netlist benches
8d404c4  release_1_4.rst         partition  sign-off    4       +0.53    0      +0.07 f   0      0        FAIL: record, power 26.211 mW for 25.664
0f05253  release_1_4.rst         partition  power       4       n/a      n/a    n/a       n/a    n/a      1.3 sources on the same files: 25.664 mW
8d404c4  release_1_4.rst         partition  sign-off    4       +0.53    0      +0.07 f   0      0        SIGNOFF PASS, 30 checks, --record
8d404c4  release_1_4.rst         top        sign-off    4       +0.16    0      +0.10 f   0      0        SIGNOFF PASS, 30 checks, --record
c94e4c7  release_1_4.rst         both       own checks  4       +0.16    0      +0.02 f   n/a    0        flat; reset pins; IR sum 0.752%
bd345ef  merged_checks.rst       top        merged      4       n/a      n/a    n/a       n/a    0 (d)    LVS match, 1,405,484 devices a side
87b72df  clean_rebuild.rst       both       clone       4       +0.16    0      +0.10 f   0      0        make signoff: same GDS, both PASS, every own check
87b72df  clean_rebuild.rst       both       --release   4       +0.16    0      +0.10 f   0      0        PASS 32 and 32 checks, faults 3 of 3 and 8 of 8
c94e4c7  release_1_4.rst         top        views       4       +0.16    0      +0.10 f   n/a    n/a      read-back passes, 0.0229 ns at most
87b72df  release_1_4.rst         both       CI          4       n/a      n/a    n/a       n/a    n/a      fail at ci-early: W on partition instances
8f0e634  release_1_4.rst         both       CI          4       n/a      n/a    n/a       n/a    n/a      make ci passes, 12 min 35 s
f3fc8d6  release_1_5.rst         top        front end   4       n/a      n/a    n/a       n/a    n/a      sweep FAIL: 289 of 28,002 trials (1.4)
10e8afc  release_1_5.rst         top        front end   4       n/a      n/a    n/a       n/a    n/a      sweep PASS: 28,002 trials, 0 failing
10e8afc  release_1_5.rst         top        final       4       +0.36    0      +0.10 f   0 (f)  0        flat hold -0.005 ns f at call_data[19]
10e8afc  release_1_5.rst         top        sign-off    4       +0.19    0      +0.10 f   0      0        FAIL: levels, partition report older
4472aee  release_1_5.rst         partition  sign-off    4       +0.53    0      +0.07 f   0      0        SIGNOFF PASS, 30 checks, --record
0091a0c  release_1_5.rst         top        final       4       +0.36    0      +0.10 f   0 (f)  0        ECO output hold allowance 0.1 ns
0091a0c  release_1_5.rst         top        sign-off    4       +0.19    0      +0.10 f   0      0        SIGNOFF PASS, 30 checks, --record
0091a0c  release_1_5.rst         both       own checks  4       +0.19    0      +0.08 f   n/a    0        flat outputs +0.107 ns f; IR sum 0.687%
0091a0c  merged_checks.rst       top        merged      4       n/a      n/a    n/a       n/a    0 (d)    LVS match, 1,402,200 devices a side
bed7235  release_1_5.rst         both       CI          4       n/a      n/a    n/a       n/a    n/a      make ci passes, 14 min 8 s
645ec50  release_1_5.rst         both       CI          4       n/a      n/a    n/a       n/a    n/a      make ci passes, 13 min 34 s
9179b94  clean_rebuild.rst       both       clone       4       +0.19    0      +0.10 f   0      0        make signoff: same GDS, both PASS, every own check
9179b94  clean_rebuild.rst       both       --release   4       +0.19    0      +0.10 f   0      0        PASS 32 and 32 checks, faults 3 of 3 and 8 of 8
9179b94  clean_rebuild.rst       top        views       4       +0.19    0      +0.10 f   n/a    n/a      read-back passes, 0.0082 ns at most
14ab49f  reset_drain.rst         block      RTL reset   4       n/a      n/a    n/a       n/a    n/a      144 trials and 8 random starts pass; 2 of 2 planted faults fail
5a3f4a5  reset_drain.rst         both       CI          4       n/a      n/a    n/a       n/a    n/a      make ci passes with make reset-drain, 16 min 14 s
4da3597  reset_drain.rst         both       CI          4       n/a      n/a    n/a       n/a    n/a      make ci passes, 15 min 49 s
=======  ======================  =========  ==========  ======  =======  =====  ========  =====  =======  ====================

n/m: not measured in that run; n/r: stage not reached; f: hold at the fast corner.
(a) 48 global-route edges exceed the derated capacity with physical tracks free.
(b) one global-route edge one track over, routed clean by the detailed router.
(c) 235 global-route edges exceed the derated capacity by 250 tracks, all with physical tracks free.
(d) the kit SRAM's 16,384 metal1_pin_Offgrid markers only, listed in signoff/pending.
(e) 217 global-route edges exceed the derated capacity by 229 tracks, all with physical tracks free.
(f) 176 global-route edges exceed the derated capacity by 182 tracks, all with physical tracks free.
