Release 1.2: metal-only ECO of the partition
============================================

Release 1.2 gives quality 0 to a call whose intensity field is 0 (specification,
Release 1.2). Release 1.1's base layers are taped out, so the change is made on the
spare cells of the final 1.1 partition database, with wires and vias alone. The sources
of 1.1 stay as they are; the RTL, model and bench changes are patches in eco/, and the
ECO stage is eco/partition_eco.tcl. Figures below are from the build of ``b0950e2`` and
the sign-off runs named with them.

Released base
-------------

``make eco-base`` rebuilt release 1.1 from its sources (the build was up to date) and
checked both GDS files against eco/release_1_1.sha256 before the ECO ran::

    build/partition/final/ppc_partition.gds: OK
    build/top/final/nazca_ppc.gds: OK
    ECO BASE PASS: both GDS files equal release 1.1's

With one byte of the partition GDS inverted in a copy (tests/faults/change_gds_byte.py,
the planted fault ``base_changed``), the same check gave ``build/partition/final/
ppc_partition.gds: FAILED`` and the target stops with ``ECO BASE FAIL``.

The logic cone that changed
---------------------------

In the 1.1 netlist the six quality bits of the call word, ``u_record.call_data[13:8]``,
are driven by six ``sg13g2_a21oi_1`` cells that share one kill input: the net ``_12792_``
from the ``sg13g2_or2_1`` cell ``_25728_``, whose inputs are the record's missing flag
(``u_record.record_b[41]``) and the ``u_basecall.force_zero`` register. The ECO stage
finds these cells by structure (the drivers of the call word's bits 13 to 8, and their
one common input that reads ``force_zero``), then builds ``force_zero OR (a0 == 0)``
from ``a0``'s eight register outputs, which also feed bits 7 to 0 of the call word, and
moves the or2's ``force_zero`` input to it::

    zero01  = nor(a0[0], a0[1])           any03   = nand(zero01, zero23)
    zero23  = nor(a0[2], a0[3])           any0367 = any03 ? 1 : any67
    zero45  = nor(a0[4], a0[5])           none0367 = not any0367
    any67   = a0[7] ? 1 : a0[6]           any     = nand(zero45, none0367)
    kill    = any ? force_zero : 1        (force_zero OR a0 == 0)

No flop is used, since a spare flop would add a clock sink against the kept tree.

Spares used
-----------

A group is taken only if, with its cells in use, every flop stays within 150 um
(Manhattan, cell centres) of an unused spare of each kind; the groups are tried from the
one nearest the intensity register. Five nearer groups were refused (54 at 167.28 um
with three kinds taken and 211.62 um with two; 38 at 179.82; 45 at 188.40; 40 at
164.22; 19 at 175.44). Distance is to the nearest cell outside the group on any of the
spare's nets (eco report eco_spares.txt)::

    group  kind    place (um)           distance (um)
    39     nor2    1488.48, 531.09      40.20
    39     mux2    1497.12, 531.09      27.54
    39     nand2   1481.76, 531.09      125.88
    39     inv     1493.76, 531.09      113.88
    29     nor2    1491.84, 413.91      127.26
    29     mux2    1494.24, 417.69      113.88
    29     nand2   1484.64, 410.13      130.08
    28     nor2    1292.64, 413.91      195.78
    28     mux2    1298.40, 413.91      114.36

Reach to the nearest unused spare, by kind, before and after (um): nand2 136.74 and
145.86, nor2 139.08 and 144.66, inv 137.16 and 137.16, mux2 135.48 and 144.30, flop
136.92 and 136.92. ``make check-final-eco`` gives the same figure::

    NOTE  spares:used              9 spare cells in use, not counted below: spare28_mux2_1, spare28_nor2_2, spare29_mux2_1
    PASS  spares:reach             3397 flops, 5 kinds of spare cell, farthest 145.86 um Manhattan from a sg13g2_nand2_2 ...

Routing
-------

The stage destroys the wires of the 24 nets whose pins changed (the nine new nets,
``a0``'s eight nets, ``force_zero`` and the six tie nets of the three groups), routes them with the incremental global router and the detailed router,
and writes the database, DEF, netlist and parasitics::

    partition eco: 24 nets rewired, 0 markers, 0 wiring faults of which 0 are rings
    partition eco: 0 nets over the antenna ratio

The sign-off's frozen check counts 27 rerouted nets: the 24, and three neighbours that
the router moved (``net2195``, ``net3975``, ``u_basecall.top_value[15]``), found by
comparing the nets of the two DEFs. No cell was added, removed, moved or resized.

New paths
---------

Through the ECO's nets, functional mode, with the stage's extraction: setup +3.25 ns
at the slow corner and +5.48 ns at the fast one (``u_basecall.intensity[2]`` to
``call_data[12]``), hold +1.18 ns and +0.46 ns (``force_zero`` to ``call_data[13]``).
The sign-off's worst slack at the six quality D pins, every path into them included:

=====  ======  ==========  ========
mode   corner  setup (ns)  hold (ns)
=====  ======  ==========  ========
func   slow    +1.387      +0.749
func   typ     +3.550      +0.442
func   fast    +4.768      +0.263
shift  slow    +34.247     +0.749
shift  typ     +36.410     +0.442
shift  fast    +37.628     +0.263
=====  ======  ==========  ========

The worst of these start at the divider's registers (``remainder``, ``digit_high``), as
in release 1.1. The partition's worst slack stays +0.530 ns setup and +0.074 ns hold.

Layers against release 1.1
--------------------------

``make eco-xor`` on the filled GDS files; no layer below Metal1 differs::

    layer   shapes   area (um2)      layer   shapes   area (um2)
    8/0     114      16.108          30/22   264      302.564
    8/22    140      79.070          49/0    99       3.574
    10/0    699      122.878         50/0    438      367.553
    10/22   487      250.092         50/22   671      1213.742
    19/0    68       1.961           66/0    90       3.249
    29/0    199      4.492           67/0    171      576.716
    30/0    563      550.579         67/22   614      1463.941
    ECO XOR PASS: partition: 14 of 50 layers differ, 0 of them below Metal1 or outside the allowed cells
    ECO XOR PASS: top: 14 of 56 layers differ, 0 of them below Metal1 or outside the allowed cells

Datatype 22 is metal fill, redrawn around the new wires. At the top the same 14 layers
differ, four times the partition's area, all inside the four partition instances. The
check failed as it should on the partition's unfilled merged GDS, where Activ and
GatPoly fill are missing (``ECO XOR FAIL: partition: 25 of 50 layers differ, 2 of them
below Metal1 or outside the allowed cells``).

Function and proofs
-------------------

On the 1.1 RTL the patched bench fails (``make eco-bench-old``)::

    ERROR at  24145.91 ns, core cycle 3372: call entry 994: expected 0000c000 (index 0000 base 3 quality 0 intensity 0), got 0000ff00 (index 0000 base 3 quality 63 intensity 0)
    ERROR at  25102.67 ns, core cycle 3506: call entry 1128: expected 00860000 (index 0086 base 0 quality 0 intensity 0), got 00860100 (index 0086 base 0 quality 1 intensity 0)
    BENCH FAIL (135 errors)

On the patched RTL, on the fresh synthesis and on the routed ECO netlist, every bench
run passes (partition sign-off: bench 15 of 15, gatesim 24 of 24). ``make
equiv-units-eco`` proved the fresh synthesis of both levels and the routed ECO netlist
equal to the patched RTL (functional mode, scan held off). ``make eco-equiv-old`` proved
the routed ECO netlist different from the 1.1 RTL: ``Found difference for PO:
call_data[10]``, with the ECO's new nets named as the suspects.

Sign-off runs
-------------

The first partition run failed only its goals: ``nets_rerouted is already a figure;
give the formula another name``, where the configuration recorded the figure with a
formula of its own name. The figure was 27, and the goal now states it as a maximum.
The first top run went on beside that partition run, whose folder it emptied, so drc,
lvs, power, ir and levels found no partition report; the top was run again after the
partition's passed. Both then ran with ``--record``::

    SIGNOFF PASS ppc_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN nazca_ppc_eco (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, faults, record

The top's frozen check did not run: ``frozen.start is the final layout itself``. The
check compares the two files byte for byte and refuses equal ones, and the 1.2 top's
DEF is release 1.1's final DEF, since no top layout stage runs again. Its goals on
``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized`` and
``nets_rerouted`` read figures of that check and found none. These items stand in
signoff/pending as ``tool:`` rows. ``make eco-top-frozen`` stands in: the 1.2 top's DEF,
netlist and parasitics equal 1.1's byte for byte, and a DEF with one changed byte made
it fail (``ECO TOP FROZEN FAIL``); ``make eco-xor`` holds the top GDS to metal changes
inside the partitions. The frozen check was tried again with signoff 1.6d
(``signoff run signoff/nazca_ppc_eco.toml --only frozen``) and gave the same refusal.
A start in the layout tool's own final database of the 1.1 top (``12_final.odb``, a
different file holding the same layout) was tried in a scratch configuration: the
command's timer cannot read it (``incompatible database schema revision 0.139 >
0.129``). The rows stay. Every other check of both levels passed; the top's slack, power
and IR drop are those of 1.1 (setup +0.166 ns, hold +0.101 ns, 141.7 mW, 0.500%).

Own checks of the build::

    check_final: partition 0 faults          (reach 145.86 um, 9 spares in use)
    check_final: top 0 faults
    SCAN SHIFT PASS: 27 chains of nazca_ppc, 1380 shift cycles
    FLAT TIMING PASS func slow / func fast / shift slow / shift fast
    CLOCK REPORT PASS                         (insertion 3.750 ns, skew 0.719 ns)
    PASS  ir_total 0.680% at 1.25 times the workload power, limit 2.0%
    PARTITION XOR PASS: 0 of 56 layers differ
    PARTITION VIEW PASS: no view's slack lies more than 0.025 ns above the netlist's
    ECO EQUIV OLD PASS: the ECO netlist differs from the 1.1 RTL
    ECO BENCH OLD PASS: 135 call errors on the 1.1 RTL, BENCH FAIL (135 errors)
    ECO TOP FROZEN PASS: the 1.2 top's DEF, netlist and parasitics equal release 1.1's
    VIEWS READBACK PASS                       (largest difference 8.6 ps, drain_data[118], slow setup)

Flat fast hold at the top's outputs reads +0.043 ns on the 1.2 sign-off parasitics,
where 1.1 read +0.014 ns (``call_data[30]`` both times). Read again on this build with
1.1's netlists and sign-off parasitics, it gave +0.014 ns. On the same path the arrival
(1.644 ns) and the reference clock's arrival (1.642 ns) are equal in both readings; the
clock reconvergence credit differs (0.090 ns against 0.062 ns), because the timer takes
another register with the same clock arrival as the output budget's reference pin
(``u_part1/u_banks.capture0[92]`` in 1.2, a top drain register in 1.1). The path itself
did not change, so 1.1's +0.014 ns stays the figure to plan with.

The partition's timing views are written one corner a session (flow/partition/views.tcl,
one make rule a corner), so the fast view does not take the slow corner's delays. Read
again in the 1.2 views: the first clock-to-output entry of ``call_data[30]`` is 1.769 ns
slow, 1.106 ns typical and 0.731 ns fast.

Not done or not checked
-----------------------

- The paths through the ECO's nets are reported on their own in functional mode only;
  in shift mode the table above gives the worst path into the same pins.
- The ECO stage's extraction uses the layout tool's rules, as the partition's other
  flow stages do; the slack figures of the table are the sign-off's.
