Top placement timing
====================

The top must reach global placement at full size with a setup WNS of -0.36 ns or better
at the slow corner (5% of the 7.14 ns period), with 5% OCV derates, 0.2 ns of
uncertainty and ideal clocks. It is placed against views of the placed partition
(``make top-views``, then ``make top-place``). The figures below come from the flow's
own reports and from the placed DEF timed again with the same SDC and placement
parasitics. All runs here used views written from one copy of the placed partition
(706.86 um high), except the first row, whose views came from an earlier placement
(752.22 um high).

Failing paths
-------------

The run in the build folder ended at -1.19 ns WNS and -142.2 ns TNS. The stage then
stopped at its own check, which listed ``u_part0/core_rst_n`` to ``u_part3/core_rst_n``
as unconstrained endpoints. Three groups of paths failed:

- The drain merge. The worst path starts at the merge select and ends at the drain
  output register, and the gates along it drive wires across the spine::

      u_drain.turn[0]/Q                     fanout 6                        0.33
      _25826_/Y (sg13g2_a22oi_1)            0.10 pF, slew 1.26              2.93
      _25830_/Y (sg13g2_nand4_1)            0.10 pF, slew 1.79              5.89
      u_drain.drain_data[96]/D              required 6.68, arrival 7.87    -1.19

- The history load. All 256 data registers of the load port missed by up to 0.66 ns.
  Their enable starts at the load pointer and goes through ``load_count -
  drained_count``. The drain count comes from the east end, so the 16-bit subtract
  was placed mid-spine, and the enable then drove 0.23 pF back west with a 1.44 ns slew.
- The call merge. Its paths run from ``u_call.turn`` to the FIFO read pointers and to
  the slot credits, down to -0.42 ns.

With the new partition views and the same RTL and flow, the figures got worse (-2.35 ns,
-188.3 ns), and the slot issue headed the list:

- ``u_intake.expected[0]`` to ``u_intake.expected[1]`` at -2.35 ns. It goes through the
  call credit and link ready selects and comes back.
- ``u_call.credit[14]`` at -1.69 ns, arriving from the intake 2.8 mm to the west.

Diagnosis
---------

These failures come from signals that cross the spine twice in one cycle:

- The drain and call receive FIFOs sit with the link registers at each partition's
  throat. The merge at the east end selects among the FIFOs with ``turn``. The select
  went out to the FIFOs of the west partitions, about 3 mm away, and their heads and
  counts came back in the same cycle. Each merge pop also reached the FIFO read pointers
  and counts at the throats.
- The call credits are registers of the call merge, so the east unit took them. The slot
  issue at the west end reads the credits and decrements them in the same cycle, which
  made a round trip of about 7 mm.
- The load gate compared a register at the west end with a counter at the east end, in
  the same cycle as the load enable that fans out to 256 flops.

The unconstrained endpoints were caused by the partition views, not the top SDC. In
functional mode, ``core_rst_n`` reaches only the reset pins of the partition's
synchronizer. The timing model writes their recovery check as ``setup_rising``, so the
top sees a data pin with an unclocked arrival. The checker skips pins that have only
recovery or removal checks, but it does not count a ``set_max_delay`` as the clock of a
setup check. The pin was timed all along (5.75 ns of slack against the 7.0 ns bound).

``make ci-early`` failed with ``there is no file build/top/views/ppc_partition_typ.lib``.
The top's sign-off configuration reads the views of all three corners, but the target
did not build them.

Fix
---

- RTL (``rtl/ppc_top_drain.v``, ``rtl/ppc_top_call.v``): one merge stage per partition
  at the east end, between its FIFO and the merge. A FIFO sends its head only into an
  empty stage, using a ``stage_free`` flag at the throat. The stage reports that it has
  emptied through a register (``release_sent``) one cycle later. The merge now selects
  among local registers. Every signal crosses the spine once per cycle: head and send
  go east, and the release comes back west. The loop is three cycles, and a partition's
  turn comes every four. Call credits now return when a result leaves the FIFO, so the
  FIFO still never holds more than its 8 entries.
- RTL (``rtl/ppc_top_load.v``): the load gate is a register (``full``). It is set from
  this cycle's counts for the next record, allowing for a load sent in this cycle. The
  drain count can only grow, so the gate is never late.
- Flow (``flow/top/settings.tcl``): the call credits join the west unit with the slot
  issue that spends them. They return from the FIFOs across one spine crossing.
- Views (``flow/top/abstract.tcl``): after the model is written, the checks of
  ``core_rst_n`` are written back as ``recovery_rising`` and ``removal_rising``. The
  script stops if the pin or its checks are missing. It stopped as expected when run
  with a pin name that is not in the model.
- ``flow/top/top.mk``: ``ci-early`` depends on ``top-views``.

The merge stage adds one cycle to the calls and the drains. The worst call latency of
the workload run goes from 22 to 23 cycles, within the limit of 24. The latency table
in the specification still gives 3 cycles for the spine receive register, FIFO and
merge. It must become 4, for a total of 20 to 23 cycles.

Results
-------

Setup and hold are at the slow corner with ideal clocks. Cells and area are standard
cells only, without the partitions.

=====================================  ======  =======  ========  =====  ========  ======
run                                    stage   WNS ns   TNS ns    hold   area um2  cells
=====================================  ======  =======  ========  =====  ========  ======
committed RTL and flow, earlier views  global  -1.19    -142.20   n/m    645,251   n/m
committed RTL and flow                 global  -2.35    -188.26   +0.02  619,440   30,760
**final RTL, flow and views**          global  +0.64    0         +0.02  645,888   31,739
=====================================  ======  =======  ========  =====  ========  ======

The first run's hold and cell count were not measured before its database was
replaced. The final die is 4,137.12 x 1,742.58 um, with a 328.86 um spine, against
1,719.90 um and 306.18 um before. The spine is sized from its units, and the east unit
grew by the stages. Synthesis of the top gives 23,573 cells, 8,803 registers and
573,757 um2, against 22,210, 8,134 and 535,500 um2.

The worst path of the final run is the load ready of ``u_part3``'s link into the load
port valid, at +0.64 ns. It crosses the spine once, and a ``sg13g2_nand2_1`` drives
0.21 pF with a 1.97 ns slew. The unconstrained-endpoint check now passes, and the stage
completes. The drain stages of the west partitions were placed between their throat
and the drain port (``u_drain.gen_stage[0]`` centred at x = 3,227 um).

Checks on the final RTL and layout:

- Verilator lint (``-Wall``, with the kit models) shows only the timescale warnings of
  the kit models, as before.
- All 12 bench runs pass in Verilator. The workload run gives 1,000 clusters per
  kilocycle and a worst latency of 23 cycles.
- ``make xcheck`` passes, and so do the W = 5 and W = 6 smoke runs (``make w-variants``).
- ``make check-top-floorplan`` finds 0 faults.
- The top's early sign-off on the synthesized netlist gives SIGNOFF PARTIAL (lock, sdc,
  constrained, exceptions pass). So does ``make ci-early`` for both levels.

Not checked
-----------

The shift mode, the fast corner, timing after the clock tree, routing, and equivalence
of the top were not run. ``make ci-early`` was run with the placed partition already in
the build folder taken as up to date.
