Top clock tree and routing
==========================

The top now runs from its netlist to a routed DEF with filler cells and a merged GDS in
ten stages (``make top-gds``, then ``make top-clock-report``). The stages are floorplan,
scan swap, pins, grid, global placement with the scan stitch, clock tree, timing repair,
global route with spares, diodes and decap, detailed route, and final. The views and the
GDS of the routed partition are used (``build/partition/views`` and
``build/partition/final``, partition netlist of 06:00, views and GDS of 06:09). The views
are copied into ``build/top/views`` by ``make top-views``. The placed partition's views are used only
while the routed ones are missing. Figures are at the slow corner unless a corner is
named, with 5% OCV and the SDC's uncertainty. Setup repair and the flow's reports time
the slow and fast corners together.

Results
-------

The clock columns give the top's own core_clk registers and the four partition clock
pins at the slow corner, by placement estimates up to global route and by extraction
after it. The last two rows are the flat report of ``scripts/clock_report.tcl`` over
every flop and SRAM clock pin of both levels, and the sign-off command's slack check.
Area counts the top's standard cells, without decap and fill.

===============  ======  ======  ==========  ==========  ==================  ===========  ======  ========
stage            WNS     TNS     hold slow   hold fast   clock (ns)          overflow     DRC     area um2
===============  ======  ======  ==========  ==========  ==================  ===========  ======  ========
global place     -1.89   -19.72  n/m         n/m         ideal               n/r          n/r     793,215
clock tree       -1.44   -30.10  +0.02       n/m         regs 3.32 to 3.47,  n/r          n/r     n/m
                                                         pins 2.66 to 2.67
repair           +0.85   0       +0.28       +0.05       as above            n/r          n/r     827,544
global route     +0.69   0       +0.29       +0.07       as above            0, see note  n/r     849,322
detailed route   +0.48   0       +0.26       +0.09       regs 3.21 to 3.37,  n/r          0       849,328
                                                         pins 2.58 to 2.59
flat clock       n/a     n/a     n/a         n/a         3.810 insertion,    n/a          n/a     n/a
                                                         0.839 skew (FAIL)
sign-off slack   +0.36   0       n/a         +0.04       n/a                 n/a          n/a     n/a
===============  ======  ======  ==========  ==========  ==================  ===========  ======  ========

The sign-off row is from ``signoff run signoff/nazca_ppc.toml --only slack,electrical``
on the final database, worst over both modes and the slow, typical and fast corners,
with the partitions timed by their views. Both checks passed, and so did all nine of
``--only placement,macros,grid,routing,antenna,clocks,sdc,constrained,exceptions``
(placed cells 849,330 um2, signal wire 4.09 m).

Other figures of the final database:

- decap 46,429 um2, 5.47% of the standard-cell area, placed before detailed routing;
- 51 spare groups of 9 cells (a plain flop, six gates and two low ties), 459 cells,
  1.15% of the instances before fill; the farthest scan flop is 137 um from a spare flop;
- 1,764 antenna diodes, beside each partition input and each gate that a partition drives;
- scan chains 16 to 19 hold 2,169, 2,169, 2,169 and 2,170 core_clk flops, chain 20 holds
  the 126 reg_clk flops; none ends on a synchronizer's first stage;
- the 428 top-side link registers of each partition all hang on that partition's leg;
- no signal wire on TopMetal2, and 153 TopMetal1 signal segments, all in the spine;
- shift mode at placement: setup +1.20 ns, hold +0.05 ns.

Clock tree
----------

The core_clk tree is built in three parts (``flow/top/clock_tree.tcl``):

- a trunk of ``sg13g2_buf_16`` every 300 um from the pin at (30, 0) north in the west
  margin to the middle of the spine and east to the die centre, then an H west and east
  to the throat centres (22 buffers, placed, legalized, then fixed);
- at each H leg end a node buffer feeding two branches: a buffer beside the partition's
  clock pin, and a leg buffer for the top's registers of that leg. A leg takes its
  partition's link registers by name and the other top registers of its quarter of the
  spine;
- leaf trees built by the tree builder with ``-clk_nets``, first behind the 88 clock
  gates, then under the four legs and reg_clk, so that the legs are balanced against
  the time behind the gates.

Delay cells are then added ahead of each branch buffer until every branch meets the
latest. A partition branch is timed as its pin arrival plus the middle of the window
that its view gives (0.378 to 1.167 ns behind the pin at 0.075 ns slew). A single end of
the window would not do, because the window holds the partition's early SRAM clocks.
The first partition branch's delay cells are copied to the other three. After routing,
the last delay cell of each partition branch is resized toward the mean of the four pins,
and only those nets are routed again. reg_clk gets its own tree from its north pin
(0.78 ns insertion, 5 ps skew).

The flat report fails on skew. Its lines on the final database::

    clock core_clk: 22525 register clock pins (13848 in partitions, 16 SRAM), 51 unclocked
    insertion 3.810 ns (limit 5.10) at u_part3/u_drain_tx.drain_data[66]$_DFF_PP0_/CLK
    earliest  2.970 ns at u_part2/u_banks.u_bank0_hi.u_macro/A_CLK
    skew 0.839 ns (limit 0.80), late arrivals
      u_part0: 3462 pins, 2.977 to 3.805 ns
      u_part3: 3462 pins, 2.981 to 3.810 ns
      top: 8677 pins, 3.210 to 3.373 ns

Each partition alone spans 0.828 ns, from its early SRAM clocks to its drain output
registers, which is more than the 0.8 ns limit. The top adds the 0.010 ns between its
four pins (the trim found nothing to do), and its own registers lie inside the
partitions' windows. With the partition runs of 05:08 and 05:20 the partition spanned
0.776 ns, and the report passed at 0.793 and 0.791 ns. The partition's view puts its
latest register 1.167 ns behind the pin. Flat timing, with the 5% late derate, puts it
1.22 ns behind. The 51 unclocked pins are the spare flops, whose clocks are tied low.

Global route
------------

Routing first failed in the centre channel and where the centre trunks cross the spine::

    GRT-9038 Overflow: 2665 tracks on 1331 gcell edges
    corner slow: setup -4.938 ns   (u_solver.det[1] -> sg13g2_nor4_1 driving 0.30 pF, 5.77 ns)

The 60 um channel is nearly all TopMetal1 trunk (two 26 um rails). Its rows joined the
Metal1 rails to the trunks through via stacks at every row, which closed Metal2 to
Metal5 over 52 um. Yet the register port and the test ports must run north and south
through it. Spine buses cross the same trunks, and the middle unit was placed on top of
them. The detours made the setup miss. These fixes followed, each judged at global route:

===============================================================  ================  =========
change                                                           overflow          setup
===============================================================  ================  =========
first route (Metal2 0.65, Metal3 0.5 derates)                    2,665 on 1,331    -4.94
no rows in the channel beside the partitions, derates 0.5/0.25   425 on 318        +0.29
no rows in the east margin beside them, spine crossing kept      24 on 24          +0.43
free of cells (soft blockage)
west margin beside the partitions kept for the clock trunk       18 on 18          +0.43
Metal2 and Metal3 derates 0.4/0.2                                17 on 17          +0.44
===============================================================  ================  =========

Four more tries were taken back. Soft blockages under every spine strap (14 um, then 7 um
wide) gave 2,115 on 1,434, then 60 on 60, because the rest of the spine grew denser. A
placement density of 0.55 pushed cells into the margins and gave 243 tracks with 4 edges
short of tracks. Routability-driven placement gave 33 on 33.

Note on overflow: every remaining edge exceeds only the derated capacity, by one or two
tracks, with free tracks left (``GRT-9010 48 gcell edges exceed the adjusted capacity by
50 tracks; all have free tracks`` after the hold repair on the final routes). The stage stops on overflow of the tracks themselves
(GRT-9016) and on a setup miss over 0.1 ns. It lets this derated overflow through and
prints it. That is looser than "no overflow", and the detailed route closed with no
violation after it. The edges lie at spine straps and at the edges of the centre
crossing, where via stacks leave two or three vertical tracks.

Sign-off findings and fixes
---------------------------

The first ``--only slack,electrical`` run failed twice::

    fail recovery/shift/slow_1p08V_125C: -0.25667 ns, core_rst_n to u_link3.part_in_valid$_DFF_PP0_/RESET_B
    fail port_buffers: 161 ports meet logic with no buffer or pad between: call_ready, csr_addr[0], ...

In shift mode the raw reset reaches every flop through the test bypass under its 7.0 ns
bound, which the functional repair never sees. The repair stage now reads the shift
constraints over the functional ones and repairs setup once more, sizing up and
buffering only. An unrestricted try sized the functional paths down and cost 4.9 ns at
the slow corner. Ports now get ``buffer_ports`` after the stitch, with
``set_opt_config -keep_port_buffers 1``, because without it repair took seven input
buffers out again. After both changes slack and electrical passed (setup +0.401 ns,
hold +0.039 ns).

Other changes
-------------

- The floorplan sizes the spine with every flop at its scan size. The spine grew from
  328.86 to 400.68 um and the die to 4,137.12 x 1,814.40 um. The scan swap is a stage of
  its own after the floorplan, and the stitch runs after the first global placement.
- The partition views are copies of the routed partition's own views once its final
  DEF and slow view exist.
- A delay cell added to a branch is legalized before its branch is timed again. One
  moved 20 um had put its partition pin 0.03 ns late.
- ``scripts/clock_report.tcl`` was seen to fail on a missing SPEF (``cannot read``), on
  a SPEF cut short (``STA-1670``) and with ``MAX_SKEW=0.7``.

Failed or unchecked
-------------------

- Flat skew 0.839 ns against 0.8 ns. This is the partition's own clock window (0.828 ns),
  which the partition owner must bring under the limit with room for the top.
- The top GDS has no density fill. ``[decks] density`` and the drc and lvs checks were
  not run. Neither were power and ir, crossings, equivalence of the top or the scan shift
  simulation.
- ``make check-top-floorplan`` now fails ``units:east``: the drain and call merge
  registers centre at x = 3,431 um, against 3,537 um or more. They were already that far
  west before the stitch, so the cause is the larger spine and scan-size placement, and
  it was not pursued.
- One partition view (05:25) had an obstruction over pin ``est_data[25]`` of every
  instance. It left 8 router markers, and with them 207 antenna faults, because the
  router's antenna cure did not run. In the final view 8 pins keep only 0.06 um free
  above their obstruction (``drain_data[33]`` among them), yet they routed clean.
- ``signoff/nazca_ppc.toml`` needs no change for these files. Its ``[decks] density``
  needs a filled top GDS.

Commands
--------

::

    make top-views      # copies the routed partition's views when they exist
    make top-gds        # floorplan to build/top/final/nazca_ppc.def and .gds
    make top-clock-report
    signoff run signoff/nazca_ppc.toml --only slack,electrical -j 4 --out build/top/signoff
