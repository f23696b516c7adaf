Runs
====

One row per run that decided something. WNS, TNS and hold are setup and hold slack at
the slow corner in ns (ideal clocks before the clock tree); area is in um2 (partition:
with its four SRAMs; top: its own standard cells). Overflow and DRC are counted from
global and detailed routing, which no run has reached yet. The record beside each row
gives the paths, the cause and the fix.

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
=======  ======================  =========  ==========  ======  =======  =====  ========  =====  =======  ====================

n/m: not measured in that run; n/r: stage not reached; f: hold at the fast corner.
(a) 48 global-route edges exceed the derated capacity with physical tracks free.
