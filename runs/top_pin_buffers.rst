Buffers at the top's pins
=========================

Release 1.0 left the top's port buffers to the placer. Each input got a buffer, but the
placer put it beside the port's loads, so the pin drove the wire that ran into the
block: 73 of the 271 inputs loaded their pin with more than 50 fF, up to 200.3 fF on
``scan_in[9]``. The register port and test pins had it worst, because the centre
channel keeps no rows beside the partitions, and their nearest rows were in the spine,
about 700 um away. The Liberty model carried that wire as a lumped pin capacitance,
which was one cause of the views' read-back miss on ``scan_in[9]`` (record "Hand-off
views and their read-back"). The other cause lay in the partition's views (record
"Partition timing views against the partition netlist").

The fix
-------

A stage of its own, flow/top/port_buffers.tcl, runs between the power grid and global
placement:

- It puts one ``sg13g2_buf_4`` on every signal pin, as an input's only load or an
  output's only driver, and one ``sg13g2_buf_16`` as the tree root on each clock pin.
- It cuts the rows' free stretches into buffer-wide slots and matches pins to slots so
  that the farthest buffer is as near its pin as any matching allows (augmenting paths
  under a binary search on the distance). Pins of one edge then trade slots while that
  shortens their stubs. Every buffer is placed and fixed (FIRM).
- After the scan stitch, the global placement stage marks the pin buffers and their
  stub nets don't-touch, so no repair resizes, removes or buffers them. The scan chains
  start and end at the pin buffers of ``scan_in`` and ``scan_out``.
- The floorplan keeps eight rows at each end of the centre channel for the register
  port and test pins' buffers, with soft blockages over them for the placer.
- The clock tree stage hangs the core_clk trunk and the reg_clk tree from the root
  buffers.

The specification gives the bounds (section Pin buffers): at most 10 fF on an input pin
at the slow corner, at most 25 um from a pin's centre to its buffer's centre, at most
40 um of routed wire from a pin to its buffer, ``sg13g2_buf_4`` at every signal pin. The
floorplan check holds the cells, their fixing and the reach on the placed top. The final
check holds them again on the routed top, with the stub's routed length. The views'
read-back holds the input capacitance and the LEF's antenna figures.

Runs
----

The whole top flow takes about a minute and a half to the final database, so each
attempt below ran from the floorplan. Fill took 6 to 9 minutes more.

1. A greedy placement, nearest free site pin by pin along each edge, left
   ``csr_rdata[0]`` 47.37 um from its pin: the register port's 77 pins lie 0.72 um apart
   over 55 um of channel, and the last pins of the group found the near rows full. The
   matching brought the farthest buffer to 20.91 um (``scan_in[0]``), with a mean of
   15.6 um.
2. The first routed top failed extraction::

       [WARNING RCX-0572] Net csr_rdata[11] touches metal of another net.
       ...
       [ERROR RCX-0577] 11 faults of the layout; no parasitics are kept.

   The channel's rows join the centre trunks through a via stack at every rail, and on
   the outermost rail, which lies on the die edge, the stack's Metal2 to Metal5 pads
   touched the Metal2 and Metal4 pins above them. The grid now narrows every stack in
   the channel's rows to a spine strap's width (6 um) at the trunk's centre line, and the
   pin placement keeps 1 um clear of those stacks (``place_pins -exclude``). The register
   port's 32-bit buses then no longer fit one stretch as an ordered group (PPL-0093), so
   they are placed unordered.
3. Routed, 13 of the west edge's stubs ran 45 to 71 um (``load_data[70]`` the longest)
   for buffers that lay within 21 um of their pins. Under the west margin's outer trunk
   (the VDD trunk, 2 to 28 um from the edge) the spine's rails meet the trunk in stacks
   26 um wide at every other rail, which close Metal2 to Metal5 between them, so a stub
   that had to change rows went round the trunk. The grid now narrows those stacks too,
   in the spine's rows under the west margin's outer trunk and the east margin's, to
   6 um at the trunk's inner edge, away from the pins. The longest stub is now 22.74 um
   (``drain_data[48]``).

Timing
------

After detailed routing the flow's own reading gave setup -0.072 ns on
``u_link0.part_coef_data[3]``. The path runs from ``u_coef.word[2]`` in the middle of
the spine to the link registers of ``u_part0``, about 1.3 mm, and the placer had split
its logic between the middle region's west edge (x about 1,660 um) and ``u_coef``
(x about 2,300 um), so it crossed the spine three times. On global routes the same
endpoint had over 0.6 ns, because the estimate priced these long wires at 0.03 to
0.07 pF where the extraction found 0.09 to 0.16 pF once their neighbours were routed
beside them, and buffers of size 1 and 2 drove them.

The layout of release 1.0 closed the same path by 0.88 ns, so the miss was in where the
new placement put the logic, not in the design. Rather than tune the placement, the top
got a last stage on the routed database, flow/top/eco.tcl. A session of its own
extracts the routed top with the kit's via resistance and writes each corner's SPEF with
the capacitance scaled as the sign-off scales it (1.12 slow, 0.88 fast). The ECO then
sizes cells and adds buffers where setup misses (no cell moves, no change to the clock
tree), repairs hold, legalizes only the new and resized cells, and routes again only the
nets whose pins changed or moved.

On the sign-off's scaling the routed top missed setup by 0.590 ns on the first layout
and by 0.463 ns on the last, and hold at the fast corner by 0.017 ns. On the last layout
the ECO resized 19 cells for setup (18 up) and added 956 hold buffers and resized 145
cells for hold, 1,096 cells in all, and routed 1,940 nets again with no marker left but
five rings. Its own reading after the repair was +0.109 ns setup and +0.103 ns hold.

===============================  ==========  ==========  ==========  ==========
slack, ns                        setup slow  hold slow   setup fast  hold fast
===============================  ==========  ==========  ==========  ==========
after detailed routing (flow)    +0.043      +0.191      +2.119      +0.028
final stage, after the ECO       +0.462      +0.310      +2.048      +0.104
top sign-off, ``--record``       +0.166      +0.289      +2.251      +0.101
flat, sign-off parasitics        +0.167      +0.188      +2.203      +0.014
release 1.0 top sign-off         +0.359      +0.308      +2.306      +0.060
===============================  ==========  ==========  ==========  ==========

The flow's final stage reads the extraction at its nominal capacitance, so its setup
figure lies 0.30 ns above the sign-off's. The flat reading's fast hold of +0.014 ns is
an output, ``call_data[30]``, against its reference register's flat arrival: the output
now leaves through its pin buffer 0.23 ns after the clock, where release 1.0 drove a
longer wire. In the top's sign-off, which counts from the mean arrival at the top's own
registers, the call-out group's worst hold is +0.151 ns.

The top's sign-off (``signoff run signoff/nazca_ppc.toml --record -j 10`` on the sources
of ``059e54a``) passed all 30 checks in 46 min 23 s (log excerpt
``runs/signoff_nazca_ppc.txt``)::

    figures: ... cell_area_um2=8.5774e+05 wire_length_um=4.0813e+06 power_mw=141.69
      period_ns=7.14 setup_slack_ns=0.16611 hold_slack_ns=0.10145 timed_endpoints=40118
    SIGNOFF PASS nazca_ppc: 30 passed; not applicable: frozen, rebuilt, faults, record

The pin buffers cost 1,521 placed cells and 13,437 um2 of cell area over release 1.0
(37,523 cells, 857,745 um2), most of them the ECO's hold buffers. Power rose from 141.25
to 141.69 mW and the top's drop fell from 0.502% to 0.500%. The flat clock report gives
3.749 ns of insertion and 0.719 ns of skew (3.602 and 0.728 ns before).

Own checks of the build
-----------------------

On the build that both sign-offs read (working tree of ``25aae47``, which writes the same
layout as ``059e54a``), every own check of ``make signoff`` passed:

===============================  ==============================================================
check                            result
===============================  ==============================================================
``make top-clock-report``        insertion 3.749 ns, skew 0.719 ns; partitions 3.031 to 3.749 ns,
                                 top registers 3.331 to 3.596 ns; CLOCK REPORT PASS
``make scan-shift``              4 chains of the partition (1,362 shift cycles) and 27 of the
                                 top (1,380); SCAN SHIFT PASS
``make check-final``             0 faults at both levels; top decap 5.43%, spares 1.12% with the
                                 farthest flop 147.90 um from a spare, pin buffers as above
``make flat-timing``             func slow +0.167 / +0.188 ns, func fast +2.203 / +0.014 ns,
                                 shift slow +1.033 / +0.188 ns, shift fast +4.549 / +0.014 ns
``make ir-total``                0.544% at the workload, 0.680% at 1.25 times (limit 2%)
``make partition-xor``           0 of 56 layers differ
``make equiv-units``             both synthesized netlists equivalent to the RTL
``make partition-view-check``    no view slack more than 25 ps above the netlist's
===============================  ==============================================================

The kit's full deck without its extra rules (``run_drc.py --mp=4 --disable_extra_rules``)
on the merged, filled top GDS took 50 min 19 s and reported only the kit SRAM's
``metal1_pin_Offgrid`` markers, 16,384 as before (record "Partition fill kept clear of
the top"). Global densities: Activ 35.99%, GatPoly 23.79%, Metal1 36.14%, Metal2
36.67%, Metal3 37.62%, Metal4 44.84%, Metal5 44.83%, TopMetal1 34.70%, TopMetal2
56.41%.

Before and after
----------------

From the hand-off views and the top's sign-off, by scripts/port_report.py, release 1.0
(views of ``0150563``) against release 1.1 (views of the build of ``25aae47``, the layout
that the sign-off above read). Largest input pin capacitance of each group in the slow
Liberty view, fF:

=============  =====  =====================  ===================
group          ports  release 1.0            release 1.1
=============  =====  =====================  ===================
intensity in   66     11.4 (in_data[27])     7.2 (in_data[34])
history load   130    9.2 (load_data[110])   8.0 (load_data[112])
history drain  130    2.5 (drain_ready)      7.0 (drain_ready)
call out       34     5.2 (call_ready)       4.2 (call_ready)
register port  75     180.2 (csr_wdata[3])   8.2 (csr_wdata[30])
scan           54     200.3 (scan_in[9])     7.1 (scan_in[16])
test controls  2      147.8 (scan_en)        6.4 (test_mode)
resets         2      106.8 (reg_rst_n)      7.3 (reg_rst_n)
clocks         2      86.5 (reg_clk)         17.7 (reg_clk)
=============  =====  =====================  ===================

The two inputs of release 1.0 under 3.5 fF (``drain_ready``, ``call_ready``) drove a
``sg13g2_buf_1`` next to the pin; every input now sees a ``sg13g2_buf_4`` and its stub.
The clock pins load their root ``sg13g2_buf_16``: ``core_clk`` 16.90 fF and ``reg_clk``
17.70 fF at the slow corner. The roots sit 1.77 um from their pins, at (30.48, 1.89) and
(2,060.88, 1,812.51) um.

Output drive, the cell that drives each output and the model's transition and drive
resistance at 20 fF, slow corner:

=============  =======================  ====================  ==============================
group          release 1.0              release 1.1           transition, drive (1.0 / 1.1)
=============  =======================  ====================  ==============================
intensity in   sg13g2_buf_1             sg13g2_buf_4          0.140 / 0.058 ns, 4.57 / 1.29 k
history load   sg13g2_buf_1             sg13g2_buf_4          0.137 / 0.058 ns, 4.46 / 1.29 k
history drain  sg13g2_buf_1 x 129       sg13g2_buf_4 x 129    0.152 / 0.097 ns, 5.47 / 1.60 k
call out       sg13g2_buf_1 x 33        sg13g2_buf_4 x 33     0.139 / 0.071 ns, 4.47 / 1.37 k
register port  sg13g2_buf_1 x 33        sg13g2_buf_4 x 33     0.141 / 0.106 ns, 4.55 / 1.70 k
scan           buf_1 x 11, buf_2 x 16   sg13g2_buf_4 x 27     0.137 / 0.102 ns, 4.60 / 1.65 k
=============  =======================  ====================  ==============================

Worst port slack of each group in the top's sign-off, functional mode, ns (setup slow,
setup fast, hold slow, hold fast):

=============  ==================================  ==================================
group          release 1.0                         release 1.1
=============  ==================================  ==================================
intensity in   +1.633  +2.698  +0.311  +0.073      +0.927  +2.606  +0.524  +0.174
history load   +1.153  +2.468  +0.370  +0.075      +1.269  +2.491  +0.523  +0.165
history drain  +0.742  +2.306  +0.633  +0.256      +0.545  +2.251  +0.651  +0.199
call out       +1.421  +2.793  +0.518  +0.176      +1.110  +2.673  +0.428  +0.151
register port  +9.190  +10.217 +0.333  +0.095      +8.571  +10.010 +0.350  +0.102
scan           +1.500  +3.789  +0.344  +0.078      +0.701  +3.608  +0.534  +0.176
resets         +4.525  +5.913  no hold check       +4.631  +5.966  no hold check
=============  ==================================  ==================================

Setup at the ports fell where the input now drives the long wire into the block from
its pin buffer, which a single ``sg13g2_buf_4`` drives more slowly than a buffer placed
near the loads did; every group keeps at least 0.5 ns. Hold at the fast corner rose at
every group, partly by the ECO's hold repair.

The views' read-back (``make -j3 views-check``) now passes at every corner. Its largest
difference between the model's port slacks and the sign-off's is 8.6 ps
(``drain_data[118]``, slow setup), where release 1.0 missed the 25 ps bound on
``scan_in[9]`` (record "Hand-off views and their read-back").

Seen to fail
------------

- The pin buffer of ``scan_in[9]`` moved 300 um north in a copy of the final DEF
  (tests/faults/move_pin_buffer.py, a planted fault of the top's sign-off
  configuration): ``make check-final`` failed with ``FAIL  pins:buffers:input  269
  pins, farthest buffer 309.57 um, at most 25.0 um; 1 wrong {scan_in[9] (309.57 um)}``.
- The pin check of the views' read-back on the views of release 1.0: 778 misses on 495
  signal pins (cells of the wrong size, stubs over the bound, inputs up to 200 fF).
- The routed stub bound on the layout of the third run above: ``FAIL  pins:stubs
  longest routed pin wire 70.74 um (load_data[70]), at most 40.0 um``.

Not done or not checked
-----------------------

- The chip-level wire to each pin is not part of this work. The block's views give the
  pin data that the integration owner times it with (integration notes, Pin data).
- The pin placement is not judged against the neighbours' pin order: the register
  port's buses are unordered along the north edge.
