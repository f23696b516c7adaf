Partition timing views against the partition netlist
====================================================

The top is timed by the partition's Liberty views ``ppc_partition_{slow,typ,fast}.lib``,
which flow/partition/views.tcl writes from the routed partition, one corner a session.
The hand-off read-back (record "Hand-off views and their read-back", section "Views of
the signed-off layout of 0121975") found 44 ps of the 73 ps setup miss on ``scan_in[9]``
between the partition's slow view and its netlist, with the view on the low side. That
input reaches ``u_part2/scan_in[1]`` through three buffers, arrives there with a 0.46 ns
slew, and ends at ``u_part2/u_in_rx.data_q[1]$_DFF_P_/SCD``.

All figures below were taken on the signed-off partition of ``0121975`` (final DEF
``77f4cb1a20f6``, slow view ``a2286ae0662f``, as in the views' manifest) and on the
hand-off views of the top, in the open timer (sta 3.1.0).

Cause
-----

We first timed the slow view in a wrapper and the routed netlist side by side, under the
partition's own constraints, with the input slew of ``scan_in[1]`` swept from 0.02 to
0.64 ns. Against the netlist read with the flow's own final parasitics
(build/partition/final/ppc_partition.spef) the view agrees within 0.7 ps at every slew,
on setup and hold. The table indices, the interpolation between them, the pin
capacitance and the arcs are therefore not the cause. The difference lies in the
parasitics that the view was written from, which are not those that sign-off and the
flat reading use:

- The view session extracts after ``set_layout_rc``. The platform's wire file gives each
  via's resistance in kilo-ohms (``set_layer_rc -via Via1 -resistance 2.0E-3``), and the
  database keeps that number as the cut layer's resistance in ohms. The extractor then
  sees 0.002 ohm per cut on Via1 to Via4, where the kit's technology LEF gives 20 ohm
  (4 and 2.2 ohm on TopVia1 and TopVia2). The saved partition database already holds 2.0
  ohm. Sign-off sets the LEF's values before it extracts.
- The view session extracts once, at the rules' nominal capacitance, for every corner.
  Sign-off times the slow corner with the capacitance times 1.12 and the fast corner
  times 0.88, as the ``*C_UNIT`` line of its SPEF files shows.

Both make the partition's clock tree faster in the view than in the sign-off's
parasitics, so the view's input checks come out pessimistic on setup and optimistic on
hold, and its outputs early. At ``scan_in[1]`` (slow, 0.46 ns at the pin, 75 ps at the clock
pin), slack in ns:

=====================================================  ========  ========
partition read as                                      setup     hold
=====================================================  ========  ========
slow view as signed off                                4.5282    -0.4485
netlist, flow's final parasitics                       4.5288    -0.4492
netlist, sign-off's typical parasitics (LEF vias)      4.5697    -0.4945
netlist, sign-off's slow parasitics (C times 1.12)     4.5889    -0.5161
slow view written by the mended views.tcl              4.5870    -0.5141
=====================================================  ========  ========

The check counts the port budgets from the clock port, so only the differences matter.
The via resistance accounts for 41 ps of setup and 45 ps of hold, the capacitance scale
for 19 and 22 ps. Each row is one session of the committed check script::

    SIDE=view|netlist CORNER=slow LIBERTY='<slow cell and SRAM Liberty>' THREADS=4 \
      VIEW=<view> WRAPPER=<wrapper.v> NETLIST=build/partition/final/ppc_partition.v \
      CELL=ppc_partition SPEF=<parasitics> SDC=constraints/ppc_partition_func.sdc \
      CLOCK_PORT=core_clk CLOCK_SLEWS=0.075 SLEWS=0.46 LOADS=0.02 RESULT=<table> \
      sta -no_init -exit scripts/partition_view_check.tcl

Fix
---

views.tcl now extracts through ``write_corner_spef`` of flow/common/parasitics.tcl, as
the top's final stage does. It sets each cut layer's resistance from the technology LEF,
extracts, writes the corner's file with the unit line scaled (1.12, 1, 0.88) into
``parasitics_CORNER/`` beside the view, and reads it before ``write_timing_model``. Each
corner has a folder of its own, so that sessions run side by side never share a file.
The layout is not touched, and the abstract is byte for byte the one signed off.

The parasitics that the mended session writes give the netlist within 0.4 ps of the
sign-off's slow parasitics at ``scan_in[1]`` (4.5885 and -0.5159 ns).

At the top, ``scan_in[9]`` at the slow corner, slack in ns. "Top with views" is the top's
netlist (build/views_work/nazca_ppc.v) with the slow view of the partition, the hand-off
slow parasitics and the hand-off functional constraints at ``corner`` slow. "Flat" is
build/views/nazca_ppc.v with both levels' hand-off slow parasitics. Each is
``report_checks -from [get_ports {scan_in[9]}] -path_delay max`` (and ``min``) in sta.

==================================  ========  ========
reading                             setup     hold
==================================  ========  ========
top with the signed-off views       1.7550    2.0562
top with the mended views           1.8053    1.9946
flat                                1.7994    2.0024
==================================  ========  ========

The 44 ps are gone. What is left, 5.9 ps on the optimistic side for setup and 7.8 ps on
the pessimistic side for hold, lies at the boundary, where the top's clock buffer and
the last scan buffer drive the model's lumped pin capacitance instead of the partition's
wires. A Liberty view can't carry that.

The check
---------

``make partition-view-check`` (scripts/partition_view.mk) does the comparison above for
every port of the partition at the slow and fast corners: every input at each transition
and every output at each load, each at two clock-pin transitions, over the range that the
top presents at its partition pins (read from the top with views: inputs 0.09 to 1.0 ns
slow and 0.05 to 0.40 ns fast, outputs 6 to 188 fF, clock pins 75 and 38 ps). The
reference is the netlist with the sign-off's parasitics of the corner, so the partition's
sign-off must have run. A case fails when the view's slack is more than 25 ps above the
netlist's, the bound of the hand-off read-back, or when only one side times the port.
``core_rst_n`` is bounded by ``set_max_delay`` alone and is not compared. The target
takes about 3.5 minutes at 4 threads.

Most optimistic and most pessimistic case, view minus netlist, in ns:

======  =====  ===================  ===================
corner  side   signed-off views     mended views
======  =====  ===================  ===================
slow    setup  +0.1972 / -0.0848    +0.0124 / -0.0247
slow    hold   +0.0939 / -0.1603    +0.0196 / -0.0106
fast    setup  +0.0405 / -0.0448    +0.0099 / -0.0075
fast    hold   +0.0496 / -0.0377    +0.0061 / -0.0091
======  =====  ===================  ===================

With the signed-off views 436 of the 438 compared ports had a case over 25 ps at the slow
corner and 230 at the fast corner, and the target failed. The outputs were the worst, up
to 197 ps optimistic on setup at ``scan_out[3]``, and every input's hold was optimistic by
38 to 94 ps at the slow corner. With the mended views no port is over and the target
passes::

    slow   min     438   3946       2         +0.0196  call_data[13] (clock 0.1 load 0.2) ...
    PARTITION VIEW PASS: no view's slack lies more than 0.025 ns above the netlist's

The timer keeps an annotated output's old load after ``set_load`` until the parasitics
are read again. The first run of the script showed 89 ps at ``est_data[22]`` for that
reason alone, so the netlist session now reads its parasitics again after every load.

What is left
------------

The mended views still differ by up to 20 ps from the sign-off's netlist reading, and
the rest is the extractor. On the same DEF and rules, the layout tool's extraction gives
each net a median 4.4% more capacitance than OpenROAD's, which the sign-off runs (95th
percentile 13%, 159.4 against 155.6 pF on the nets over 2 fF). Its options for coupling
reach, context depth and coupling threshold changed none of that. Views written from an
OpenROAD extraction of the final DEF, scaled the same way, came within 7.8 ps at every
port and corner (``est_data[24]`` at 0.2 pF, the view's load interpolation). That takes an
OpenROAD step in the partition's view rule of the Makefile, which we have not made.

Rewriting the real views changes the top's timing basis. With the mended views the top's
own worst slack does not move (setup +0.3588 and hold +0.3081 ns slow, +2.3061 and
+0.0605 ns fast, all inside the top), but the worst paths through partition pins do:
setup 1.5003 to 1.3193 ns at the slow corner (``u_part2`` to ``scan_out[11]``), hold
0.4301 to 0.3557 ns slow and 0.1771 to 0.1394 ns fast. The top's layout stages take the
fast view as an input, so they are out of date once the views change.

Seen to fail
------------

- The setup tables of ``in_data[3]`` lowered by 0.1 ns in a copy of the mended slow view:
  ``in_data[3] (clock 0.1 slew 0.05): view 5.1391, netlist 5.0304``, 10 cases over, and
  the target failed.
- The sign-off's parasitics missing: the netlist session stopped on ``read_spef`` and the
  comparison on the missing table, and the target failed.

Not done or not checked
-----------------------

- The figures above come from views written into a separate folder by the same script.
  The real views were then rewritten by ``make partition-final`` (the same files, byte
  for byte), the top was laid out on them, and the top's sign-off of ``059e54a`` passed on
  them (record "Buffers at the top's pins"). ``make partition-view-check`` on the real
  views passed in 3 min 11 s.
- The typical view and the shift mode are not compared.
- The partition's other extractions (detailed routing, the SRAM clock step and the final
  stage) and the top's detailed routing still run after ``set_layout_rc`` with the same
  near-zero via resistance. Flat timing with the flow's parasitics, the default of ``make
  flat-timing``, reads the partition's final file.
- The top figures are of the signed-off top of ``0121975``, before the pin buffers that
  came after it.
