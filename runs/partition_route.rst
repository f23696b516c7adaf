Partition clock tree, routing and GDS
=====================================

The placed partition (W = 4) is taken from detailed placement to a filled GDS and to
the views that the top reads. Each stage is a layout script run by make, reads the
database of the stage before and writes its own, so a change restarts at the stage that
it touches:

==============================  ==========================================  ======================================
make target                     script                                      result
==============================  ==========================================  ======================================
``partition-cts``               ``flow/partition/clock_tree.tcl``           ``6_clock_tree.odb``
``partition-global-route``      ``flow/partition/global_route.tcl``         ``7_global_route.odb``
``partition-route``             ``flow/partition/detail_route.tcl``         ``8_detail_route.odb``
``partition-final``             ``flow/partition/final.tcl``,               ``final/``: DEF, netlist, SPEF, GDS;
                                ``fill_gds.py``, ``fill_gaps.drc``,         ``views/``: LEF, Liberty at slow,
                                ``views.tcl``                               typical and fast
==============================  ==========================================  ======================================

Settings for these stages are in ``flow/partition/route_settings.tcl``, so that a change
there does not rebuild the placement. From the clock tree on, every stage times the slow
and the fast corner together, each with its own cell and SRAM views.

Flow
----

- Clock tree. Output buffers first (sign-off asks for a cell between a port and its
  logic), then the spare groups. The SRAM clock pins are taken off the clock, the tree is
  built from ``core_clk`` with clusters of 8 and ``-max_skew 0.15``, and the SDC is read
  again with the tree marked as built, so that the port budgets follow the mean arrival.
  Each SRAM then gets a branch of its own from the clock pin: three ``sg13g2_buf_16``
  repeaters about 500 um apart and ``sg13g2_buf_2`` delay cells at the SRAM pin until
  its lead over its 64 capture flops is at most 0.6 ns at the slow corner. Setup is
  repaired, then hold at both corners with a 0.1 ns margin. The repairs move the capture
  clocks about 60 ps later, so the leads are checked once more and hold repaired again.
- Global route. A diode (``sg13g2_antennanp``) next to each of the 233 input pins, since
  the abstract carries no antenna values to the top. Global route stops on overflow.
  Setup and hold are repaired on the global routes, then ``repair_antennas`` with a 30%
  margin.
- Detailed route. Decap first (``analyze_power_grid``, ``insert_decap``), Metal1 to
  Metal5, then the wiring check. TopMetal1 carries only the supply straps.
- Final. Plain fill cells, the router's checker, antennas, the grid check, the DEF,
  netlist and SPEF. KLayout merges the kit's cell and SRAM GDS into the DEF from the
  DEF's folder, with a run-time copy of the kit's layer file that names the LEFs in full.
  The kit's fill then runs on the GDS, followed by a gap fill of our own.
- Views. One session a corner, from the SDC without ``set_driving_cell``, with the clock
  propagated and the wires extracted. The reset pin's checks are written back as
  recovery and removal, as for the placed views.

Results
-------

Slack in ns from the flow's own timing (placement estimates up to global route, then
global routes, then extraction with the platform's rules). TNS was 0 at both corners
after every repair.

==========================  =========  =========  ========  ========  ===========  ======
stage                       setup      setup      hold      hold      overflow     DRC
                            slow       fast       slow      fast
==========================  =========  =========  ========  ========  ===========  ======
detailed placement (ideal)  +0.33      n/m        -0.36     n/m       n/r          n/r
clock tree, before repair   +0.26      +3.71      +0.09     0.00      n/r          n/r
clock tree                  +0.61      +3.69      +0.22     +0.10     n/r          n/r
global route, before        +0.85      +3.78      +0.08     +0.04     0            n/r
global route                +0.83      +3.78      +0.23     +0.10     0            n/r
detailed route              +0.71      +3.79      +0.17     +0.07     n/a          0
final                       +0.71      +3.79      +0.17     +0.07     n/a          0
==========================  =========  =========  ========  ========  ===========  ======

The first global routes overflowed by 287 tracks on 213 gcell edges, which the router
removed. The final usage is 13% of the tracks, and the fullest gcell (993, 461 um, in
the band behind the throat) reaches 89% of what detailed routing can fill. Detailed
routing ends with no marker after three iterations, in seconds.

================================  =====================================================
item                              figure
================================  =====================================================
design area                       765,975 um2 with the SRAMs, 56% of the core
standard cells                    393,253 um2 (no decap or fill)
decap                             21,626 um2 in 1,770 cells, 5.50% of standard cells
fill cells                        488,593 um2
spare groups                      61: 305 gates and flops, 122 ties; 1.4% of 21,336
                                  instances (fill and decap aside); farthest flop
                                  139.7 um from a spare flop (Manhattan)
clock tree                        587 buffers, latency 1.13 to 1.23 ns, 100 ps skew
                                  (tree builder, slow corner)
hold buffers                      347
antenna diodes                    233 at the input pins, none added by the repair
wiring                            0 router markers, 0 antenna violations
================================  =====================================================

SRAM clock lead over the mean clock of its capture flops:

==============  ======  ======
SRAM            slow    fast
==============  ======  ======
``u_bank0_lo``  0.591   0.212
``u_bank0_hi``  0.593   0.214
``u_bank1_lo``  0.579   0.231
``u_bank1_hi``  0.589   0.239
==============  ======  ======

The lead is set at the slow corner, where the design review derived it. At the fast
corner the same branch gives about 0.2 ns, and hold repair covers the rest.

Sign-off
--------

The first whole run (``signoff run signoff/ppc_partition.toml -j 4 --out
build/signoff/ppc_partition``) on the layout without output buffers and with the kit's
fill alone gave SIGNOFF FAIL on four checks::

    FAIL  electrical   fail port_buffers: 204 ports meet logic with no buffer or pad between:
                       call_data[0], call_data[10], ... and 199 more
    FAIL  drc          fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
                       (and M2.j to M5.j)
    FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
    ERROR record       runs/signoff.csv has no row for ppc_partition

Slack, clocks, antenna, routing, lvs, ir (0.04% drop) and the rest passed, with
+0.67 ns setup and +0.077 ns hold (fast corner) after sign-off's own extraction.

Causes and fixes:

- Every output is driven straight from its port register. ``buffer_ports -outputs`` now
  puts a ``sg13g2_buf_2`` on each output ahead of the tree (207, the scan outputs
  included). Setup at the slow corner fell from +0.73 to +0.71 ns after routing.
- The kit's fill left Metal1 to Metal5 at 24 to 29% against the 35% minimum. It fills only
  inside a seal ring, which a partition lacks, and in batch mode it keeps 1.5 to 2 um
  between fill squares. The first GDS had no fill at all until ``fill_gds.py`` drew a
  temporary ring on layer 39/0 around the die. The SRAMs cover 27% of the die at about
  40% metal, so the logic band has to carry the rest. At the rules' least spacing of
  0.42 um the kit's fill gave Metal1 34.75% and Metal2 34.87%. A second pass of 1 um
  squares, each grid fitted to its gap (``fill_gaps.drc``), brought them to 36.3% and
  35.7% on a trial GDS. Activ stays at 35.01%, which is the kit's fill unchanged.
- The mutant check belongs to the bench and the RTL. The record check needs a row of
  ``signoff run --record`` in ``runs/signoff.csv``. Neither is a layout fault.

The second whole run, on the layout and GDS that the flow now builds, gave::

    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        39 of 39 items passed
    ERROR record       runs/signoff.csv has no row for ppc_partition: run once with --record, and commit it
    SIGNOFF FAIL ppc_partition (not signed off): 28 passed; failed: record

Every other check passed, the mutants included (the bench had changed in between). The
figures of that run, each at sign-off's own extraction:

==============================  ===============  ===============
figure                          first run        second run
==============================  ===============  ===============
setup slack, slow (func)        +0.667 ns        +0.629 ns
hold slack, fast (func)         +0.077 ns        +0.060 ns
hold slack, fast (shift)        +0.077 ns        +0.060 ns
clock latency, slow             1.288 ns         1.349 ns
clock skew                      0.160 ns         0.213 ns
port register skew              0.090 ns         0.111 ns
clock slew                      63 ps            64 ps
IR drop                         0.04%            0.08% (limit 0.3%)
power                           25.5 mW          25.5 mW
utilization                     55.5%            55.6%
Metal1 / Metal2 density         28.7% / 23.9%    36.4% / 35.5%
Metal3 / Metal4 / Metal5        25.2 / 24.8 /    39.0 / 43.8 /
                                27.4%            46.5%
Activ density                   35.01%           35.03%
DRC markers                     5                0
==============================  ===============  ===============

The GDS writer then dropped its time stamps, so that a rebuild gives the same file, and
a third whole run on that GDS gave the same verdict and figures (28 passed, record
failed). The record check is the only one left: it wants a row from ``signoff run ... --record``
in ``runs/signoff.csv``, committed with the layout that it describes.

What failed on the way
----------------------

- ``insert_decap`` places about 88% of the target it is given, so a short first pass is
  removed and repeated with the target scaled by its shortfall. A second call without
  removing the first stops with DPL-0054.
- Spare groups were first checked for reach before legalization, which moved one group
  134 um. The farthest flop then lay 201.6 um from a spare flop (Manhattan). Reach is now
  checked on legal places, with 140 um aimed at, and more groups are added where needed.
- The first SRAM branches used ``sg13g2_buf_8`` every 300 um, which came 0.2 ns late for
  bank 0. Delay cells in front of the last repeater loaded its large input and overshot
  the window. They now sit at the SRAM pin.
- The netlist of the first sign-off attempt had a cell and a net of the same name
  (``u_bank0_hi_clock_branch0``), and Yosys stopped the logic checks. Repeaters and nets
  now have distinct names.
- With decap in place the router closes a 1.3 um ring of Metal1 through a pin of
  ``_08519_`` in some runs. ``finish_route`` cannot open it, and routing the net again
  gives the same ring. It is no open and no short, so the stages report rings and stop
  only on other faults.

Not checked
-----------

- The kit's fill adds TopMetal2 squares over the whole partition. The top puts its own
  TopMetal2 grid there, so the top must take the partition GDS without layer 134/22 or
  check the spacing. The partition's own density check needs them.
- The sign-off configuration needs no new entry for the spares. The SRAM read-data pins
  have a Liberty capacitance limit of 6.4e-14 pF, which no cell meets (RSZ-9601 at every
  repair); sign-off's electrical check did not report them.
- The shift mode is not repaired by the flow. Timed on the final database it met hold by
  0.08 ns at the fast corner.
- ``tools/README.rst`` does not yet list the new steps (clock tree, routing, final, GDS
  merge and fill, views).
- The typical-corner view is timed with the same nominal extraction as the others.
- Activ density is 35.03% against a 35% minimum, from the kit's Activ fill unchanged. A
  layout change that takes rows from the fill cells can drop it below.
- The sign-off hold slack at the fast corner (+0.060 ns) is under the 0.1 ns margin that
  the flow aims at for the SRAM inputs; extraction takes about 40 ps of it.

Rerun::

    make partition-cts partition-route partition-final
    signoff run signoff/ppc_partition.toml -j 4 --out build/signoff/ppc_partition
