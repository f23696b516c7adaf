Hand-off views and their read-back
==================================

The chip's integration owner places two nazca-ppc blocks and times, routes and checks the
chip around them. ``make views`` writes what that takes into build/views, after ``make
signoff``, from the signed-off databases. It rebuilds no layout. It refuses to run when
the top's or the partition's DEF or GDS, the partition's views or the constraint files
differ from the files whose digests the sign-off report lists, and when the databases do
not write the signed-off DEF and final netlist again byte for byte. ``make views-check``
then reads every view back once.

The views
---------

=========================  ============  ==================================================
file                       bytes         holds, and how it is made
=========================  ============  ==================================================
nazca_ppc.gds              101,278,400   the merged, filled top with its four partitions,
                                         a copy of build/top/final/nazca_ppc.gds
nazca_ppc.lef              681,752       outline, 495 signal pins, VDD and VSS on
                                         TopMetal2 at the six taps each, obstructions on
                                         Metal1 to TopMetal2 (write_abstract_lef, held to
                                         the DEF by scripts/views_lef.py)
nazca_ppc_slow.lib         1,598,325     timing model of the top at each corner, port
nazca_ppc_typ.lib          1,642,908     timing from the core_clk and reg_clk pins with
nazca_ppc_fast.lib         1,635,524     the block's insertion delay (write_timing_model,
                                         one corner a session, sign-off parasitics)
nazca_ppc.v                12,627,166    the top's final netlist and the partition's
nazca_ppc_pg.v             10,477,855    the same with VDD and VSS on every instance but
                                         the fill cells, which hold no devices
nazca_ppc_CORNER.spef      45,732,585    the sign-off's parasitics of the top and of the
ppc_partition_CORNER.spef  21,946,877    partition (under each ``u_part``), per corner
nazca_ppc_func.sdc         7,352         each mode's constraints with the clock arrivals
nazca_ppc_shift.sdc        6,433         written out per corner (scripts/views_sdc.py)
manifest.txt                             file, size and sha256 of every view, the commit,
                                         the state of the tree and the sign-off sources
=========================  ============  ==================================================

The SPEF files are the sign-off's own, copied. The sign-off extracts the nominal rules
once and scales the capacitance by 1.12 and 0.88, so its three files differ only in their
``*C_UNIT`` line. We tell them apart by the report's wire capacitance, which must fall
from slow to fast (782.3, 698.5 and 614.7 pF at the top, 186.1, 166.1 and 146.2 pF in the
partition).

The committed constraints count the port budgets from each clock's arrival at the
register nearest its mean arrival, through the sign-off's helper. The hand-off copies
carry that register's early and late arrival of each corner, measured by
flow/top/views_latency.tcl on the routed top with the full constraints of the mode and the
sign-off's parasitics. A ``-max`` budget counts from the late arrival and a ``-min`` budget
from the early one, for inputs and outputs alike, because that is what the sign-off's
timer does with a reference pin. Its report of an output path shows the reference
register at its late arrival with no pessimism credit:

::

   20.7966 ^ u_bridge_reg.csr_rdata[10]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   -0.2000   20.5966   clock uncertainty
    0.0000   20.5966   clock reconvergence pessimism
   -9.0000   11.5966   output external delay

A first version took the early arrival for output setup and the late one for output hold.
Every output then came out 0.34 ns (core_clk) and 0.08 ns (reg_clk) below the sign-off at
the slow corner. The reader must set ``corner`` to slow, typ or fast before reading a
hand-off constraint file.

=========  ======  ======  ======  ======  ===============================
clock      corner  early   late    mean    register nearest the mean
=========  ======  ======  ======  ======  ===============================
core_clk   slow    3.1361  3.4663  3.3012  u_drain.gen_fifo[0]...word[5]
core_clk   typ     2.0205  2.2332  2.1269  u_estimator.copy_lq[12]
core_clk   fast    1.3981  1.5453  1.4717  u_link2.part_in_data[65]
reg_clk    slow    0.7206  0.7964  0.7586  u_bridge_reg.csr_rdata[10]
reg_clk    typ     0.4505  0.4979  0.4742  u_reg_reset.stage2
reg_clk    fast    0.2956  0.3267  0.3111  u_bridge_reg.data_in[22]
=========  ======  ======  ======  ======  ===============================

Both modes measure the same arrivals. The sign-off's own means are within 0.4 ps of
these.

Read-back
---------

The run was made on a copy of the build with 27 scan ports (top and partition routed and
filled), after sign-off runs of the timing checks alone on that copy. Those runs do not
read the GDS files, so the views were made with ``VIEWS_UNREAD=1``, and the manifest says
so. The top's run failed slack on one path inside the top (-0.102 ns at the slow corner).
``make views`` took 28 s and ``make -j3 views-check`` 2 minutes.

In the open timer (sta 3.1.0) the netlist links with no warning and no cell without a
Liberty view (395,584 leaf instances). Every loaded net is annotated by the top's and
the partitions' SPEF of each corner. The 1,871 unannotated drivers are spare cell outputs
with no load. The hand-off constraints read with no warning except on the eight lines
that bound ``u_part*/core_rst_n``, which are hierarchical pins in this netlist. Timed flat,
the views give the sign-off's figures:

======  =======================  =======================
corner  views, setup / hold      sign-off, setup / hold
======  =======================  =======================
slow    -0.1019 / +0.1957        -0.1019 / +0.1954
typ     +2.0126 / +0.0860        +2.0122 / +0.0863
fast    +2.4739 / +0.0194        +2.4735 / +0.0197
======  =======================  =======================

Each corner's Liberty is read in a wrapper with the block's port names under the
functional hand-off constraints, derates included. Its port slacks are compared with the
sign-off's at each port. The sign-off lists the worst path of each endpoint, so an input
port's figure there is the worst of the endpoints whose worst path starts at it. Where the
model is lower than that, the port is taken as shadowed when the flat reading of the views
agrees with the model and the sign-off's own worst path at that endpoint starts elsewhere
with no more slack. The asynchronous resets are bounded by ``set_max_delay`` alone and are
not compared. Their checks are written into the model as recovery and removal.

======  =====  =====  =======  ========  ==========================
corner  side   ports  matched  shadowed  largest model - sign-off
======  =====  =====  =======  ========  ==========================
slow    setup  489    471      18        -0.0195 ns (csr_wdata[27])
slow    hold   489    489      0         -0.0189 ns (in_data[19])
typ     setup  489    473      16        -0.0167 ns (csr_wdata[27])
typ     hold   489    489      0         +0.0157 ns (csr_wdata[27])
fast    setup  489    473      16        -0.0145 ns (csr_wdata[27])
fast    hold   489    489      0         +0.0125 ns (csr_wdata[27])
======  =====  =====  =======  ========  ==========================

The tolerance is 25 ps at the slow and fast corners. The differences are the same for
every port of a clock: about 11 ps on core_clk and 20 ps on reg_clk. In the wrapper the
driving cell of each clock port sees the model's lumped pin capacitance, where in the
layout it drives a wired net (93 fF on reg_clk). The shadowed ports are the cluster index
bits of ``in_data``, ``in_valid``, and at the slow corner ``in_data[16]`` and ``in_data[39]``.
Their worst paths end at ``u_intake.in_ready``, whose worst path in the sign-off starts at
``in_data[57]``.

The LEF and the GDS agree on the outline (4,137.12 x 1,814.40 um) and on all 497 pins
(507 shapes, the supply taps included), and the GDS holds the four partitions that the
netlist places. The netlist with supplies holds every instance of the netlist but the fill
cells, and every supply pin that the cells', SRAM's and partition's LEF give is on VDD or
VSS. All 15 files match the manifest.

Seen to fail
------------

- One pin moved in the LEF view (``in_valid`` up by 0.84 um): ``views-check`` failed on
  the manifest and on ``pin in_valid: LEF alone [('Metal5', (0, 981440, 720, 981640))],
  GDS alone [('Metal5', (0, 980600, 720, 980800))]``, and the rest of the read-back still
  ran.
- The same pin moved in the abstract before ``views_lef.py``: it stopped ``make views``
  against the DEF. An abstract with VDD, VSS and the TopMetal2 obstruction taken out was
  completed from the DEF, and the result passed the script and the read-back.
- The setup table of ``in_data[3]`` raised by 0.1 ns in the slow Liberty: ``in_data[3]:
  model 2.3495, flat 2.4386``, and the read-back failed.
- The late core_clk arrival at the slow corner raised by 50 ps in the functional
  constraints: 396 ports over the tolerance.
- One ``.VDD(VDD)`` changed to ``.VDD(VSS)`` in the netlist with supplies: ``1 supply pins
  not on their net, first ['hold17830/VDD']``.
- A line appended to the top's DEF after the sign-off: ``make views`` refused with
  ``build/top/final/nazca_ppc.def has changed since the sign-off run read it``.
- Read-back pointed at a missing sign-off folder: the slack comparison failed on the
  missing file.

Views of the signed-off layout of 6436858
-----------------------------------------

``make views`` on the build signed off by the partition's run on ``6436858`` and the
top's on ``637f83f`` took 26 s, with every file held to the digests in the two
sign-off reports. ``make -j3 views-check`` (2 min) then failed its slack comparison::

    corner side  ports matched shadowed worst model worst sign-off largest difference  port
    slow   max     489     464       18      0.7589         0.7533            -0.0246  csr_wdata[10]  7 over
                 scan_in[14]: model 2.4492, flat 2.5356 to u_part3/u_load_rx.data_q[69]$_DFF_P_/SCD, whose sign-off worst is None from None
                 csr_wdata[0]: model 9.5876, flat 9.6156 to u_bridge_reg.data_in[0]$_DFF_P_/D, whose sign-off worst is 9.615764 from csr_wdata[0]
    slow   min     489     483        1      0.2931         0.2821            +0.0244  csr_addr[4]  5 over
                 scan_in[0]: model 0.8764, sign-off 0.84182
    fast   max     489     473       16      2.3568         2.3529            -0.0234  scan_in[0]
    fast   min     489     488        1      0.0652         0.0620            +0.0193  scan_in[0]
    VIEWS READBACK FAIL

At the slow corner 12 port checks miss the 25 ps bound: four scan inputs that end in a
partition's first scan flop, where the sign-off (which times the partitions by their
Liberty views) reports no path and the flat reading of the views differs from the model
by 29 to 86 ps; the hold side of the same four, 26 to 35 ps from the sign-off; and
``csr_wdata[0]``, 28 ps on setup and 26 ps on hold. The fast corner is within the bound.
The offset on reg_clk ports was about 20 ps on the development build and is 26 to 28 ps
here. The bound stays at 25 ps, since it was set before these runs; the miss stands in
the README's open items. The netlist, LEF, GDS, supply netlist and manifest checks of
the same run passed.

Views of the signed-off layout of 0121975
-----------------------------------------

``make views`` on the build of ``0121975``, after the partition's sign-off on ``0121975``
and the top's on ``0150563`` (both SIGNOFF PASS), took 35 s with every file held to the
digests in the two reports. The measured arrivals of the functional mode:

=========  ======  ======  ======  ======  ==========================================
clock      corner  early   late    mean    register nearest the mean
=========  ======  ======  ======  ======  ==========================================
core_clk   slow    3.0292  3.3481  3.1886  u_estimator.u_sum_lq.total[16]
core_clk   typ     1.9578  2.1639  2.0608  u_call.gen_fifo[1]...word[19]
core_clk   fast    1.3644  1.5080  1.4362  u_call.gen_fifo[1]...word[4]
reg_clk    slow    0.6785  0.7499  0.7142  u_bridge_reg.csr_rdata[28]
reg_clk    typ     0.4273  0.4723  0.4498  u_bridge_reg.data_in[2]
reg_clk    fast    0.2823  0.3120  0.2972  u_bridge_reg.csr_rdata[14]
=========  ======  ======  ======  ======  ==========================================

``make -j3 views-check`` (2 min 27 s) passed the manifest, netlist, parasitics, LEF
against GDS and supply netlist checks, and failed the slack comparison on one port::

    corner side  ports matched shadowed worst model worst sign-off largest difference  port
    slow   max     489     471       17      0.7477         0.7422            -0.0244  csr_wdata[3]  1 over
                 scan_in[9]: model 1.7263, flat 1.7994 to u_part2/u_in_rx.data_q[1]$_DFF_P_/SCD, whose sign-off worst is None from None
    slow   min     489     488        0      0.3045         0.3109            +0.0229  csr_wdata[3]  1 over
                 scan_in[9]: model 2.0823, sign-off 2.055639
    typ    max     489     473       16      1.7455         1.7408            -0.0244  scan_in[9]
    typ    min     489     489        0      0.1562         0.1618            +0.0220  scan_in[9]
    fast   max     489     473       16      2.3102         2.3059            -0.0201  scan_in[9]
    fast   min     489     489        0      0.0692         0.0735            +0.0168  scan_in[9]
    VIEWS READBACK FAIL

On the views of ``6436858`` 12 port checks were over; here it is the hold and setup of
``scan_in[9]`` at the slow corner, by 26.7 ps against the sign-off and 73 ps against the
flat reading. Flat timing of the views gave setup +0.3588, +1.7410 and +2.3061 ns and
hold +0.2440, +0.1512 and +0.0605 ns at the slow, typical and fast corners. Setup at every
corner and hold at the fast corner equal the top's sign-off within 0.3 ps. The flat
reading also holds the partitions' own paths, and where its hold figure differs from the
top's run the worst path was not traced.

To find the cause we read the paths of ``scan_in[9]`` and ``csr_wdata[3]`` in the open
timer, in the wrapper and on the top's netlist with the partition's Liberty view and the
sign-off's slow parasitics:

===================================  =========  ==============  ==========
slow corner                          model      top's netlist   difference
===================================  =========  ==============  ==========
scan_in[9], port driver (hold)       0.1940 ns  0.2085 ns       -14.5 ps
scan_in[9], hold slack               2.0823 ns  2.0562 ns       +26.1 ps
scan_in[9], setup slack              1.7263 ns  1.7550 ns       -28.7 ps
csr_wdata[3], port driver (hold)     0.1762 ns  0.1911 ns       -14.9 ps
===================================  =========  ==============  ==========

These two ports carry the largest input capacitance of the model, 200.3 and 180.2 fF
(the median input is 3.6 fF and 73 inputs are over 50 fF). The port's wire runs to its
first buffer far inside the block (``scan_in[9]`` reaches ``u_part2`` through three
buffers), and the model carries that wire as a lumped pin capacitance, so the driving
cell's delay and the arc behind the pin both shift. The sign-off lists no setup path from
``scan_in[9]`` in the functional mode, while our own reading above finds one. The setup
miss is judged against the flat reading (1.7994 ns), which times the partition through
its netlist. Our reading with the partition's Liberty view gives 1.7550 ns, so 44 ps of
the 73 ps lie between the partition's own view and its netlist, on an input that the top
drives with a 0.46 ns slew. A buffer at each of the top's long input pins should shrink
the lumped load, but would leave that part. Neither was tried, since both change a
signed-off layout, and the miss stays listed. The bound stays at 25 ps.

A clean clone of ``1718dcc`` wrote the same views after its own ``make signoff``
(record "make signoff from a clean clone", section Release 1.0). Every file but the SPEF
files had the same SHA-256 as here, and those differ in their ``*DATE`` line alone. Its
read-back gave the same miss on ``scan_in[9]``.

Views of the layout with pin buffers
------------------------------------

``make views`` on the build that the top's sign-off of ``059e54a`` and the partition's
of ``53d73d5`` read (both SIGNOFF PASS; layout with a buffer at every top pin, record
"Buffers at the top's pins", and partition views written from the sign-off's corner
parasitics, record "Partition timing views against the partition netlist") took 33 s,
with every file held to the digests in the two reports. The measured arrivals of the
functional mode:

=========  ======  ======  ======  ======  ==============================================
clock      corner  early   late    mean    register nearest the mean
=========  ======  ======  ======  ======  ==============================================
core_clk   slow    3.1950  3.5313  3.3632  u_drain.drain_data[84]
core_clk   typ     2.0668  2.2844  2.1756  u_estimator.u_sum_ly.total[10]
core_clk   fast    1.4427  1.5946  1.5187  u_drain.gen_stage[3].u_stage.data[120]
reg_clk    slow    0.4799  0.5304  0.5051  u_bridge_reg.state[0]
reg_clk    typ     0.3155  0.3487  0.3320  u_bridge_reg.csr_rdata[1]
reg_clk    fast    0.2232  0.2467  0.2345  u_bridge_reg.csr_rdata[6]
=========  ======  ======  ======  ======  ==============================================

``make -j3 views-check`` (2 min 24 s) passed every step, the slack comparison with its
25 ps bound unchanged among them::

    corner side  ports matched shadowed worst model worst sign-off largest difference  port
    slow   max     489     462       27      0.5466         0.5448            -0.0086  drain_data[118]
    slow   min     489     488        1      0.3479         0.3497            -0.0055  in_data[54]
    typ    max     489     473       16      1.6576         1.6569            -0.0066  scan_out[3]
    typ    min     489     488        1      0.1928         0.1941            -0.0037  in_data[54]
    fast   max     489     473       16      2.2513         2.2508            -0.0029  scan_out[15]
    fast   min     489     488        1      0.1007         0.1016            -0.0032  load_data[103]
    readback: the model's port slacks lie within 0.025 ns of the sign-off's at slow and fast
    views_pins: largest signal input capacitance 8.25 fF (csr_wdata[30]) in build/views/nazca_ppc_slow.lib, bound 10 fF
    readback: every signal pin of the LEF sits on a sg13g2_buf_4 (sg13g2_buf_16 at core_clk reg_clk) with its antenna area and a stub within 40 um, and every signal input within 10 fF
    VIEWS READBACK PASS

The largest difference fell from 26.7 ps at ``scan_in[9]`` to 8.6 ps, and ``scan_in[9]``
itself is matched. The flat reading of the views gave setup +0.1661 ns and hold
+0.2439 ns at the slow corner and +2.2511 ns and +0.0831 ns at the fast corner, setup
equal to the top's sign-off within 0.1 ps. The 27 shadowed ports at the slow corner are
all ``in_data`` bits, the cluster index bits (48 to 63) among them; a shadowed port is
one whose sign-off worst path at its endpoint starts at another port with no more slack
(section Read-back), and the reasons of each were not traced further here.

The pin check (scripts/views_pins.py) reads each LEF pin's antenna figures against the
netlist. The LEF's partial metal area is that of the stub beyond the pin shape, and 27
pins have none because their net leaves the pin shape through a via. On the views of
release 1.0 the same check found 778 misses.

Not done or not checked
-----------------------

- The Liberty models are of the functional mode alone. No shift-mode model is written.
- The netlist with supplies has not been through a chip-level LVS. Leaving out the fill
  cells rests on their layout having no devices.
- The hand-off constraints' bounds on ``u_part*/core_rst_n`` do nothing in flat timing of
  the netlist. There the end-to-end 7.0 ns bound from ``core_rst_n`` holds.
- The shift constraints are read back on the netlist but not timed against the sign-off.
