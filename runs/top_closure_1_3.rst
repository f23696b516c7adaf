First full top run of release 1.3
=================================

The 1.3 top was laid out once from its resized RTL (commit ``00a36d0``, synthesis 19,963
standard cells and 6,835 flops), from the floorplan to the filled GDS, on the working tree
at ``a321027`` and the views of the 1.2 partition. The build files that changed after it
(``23e20c1``) do not change the layout. No setting of the flow was changed for this run,
and every stage completed. The floorplan and the grid are in the record
"Top floorplan and grid of release 1.3". The own checks below ran on the final layout
(``make check-final``, ``make top-clock-report``, ``make scan-shift``). The sign-off of
this layout has its own record.

Release 1.1 figures, whose top layout release 1.2 keeps, come from the record "Buffers at
the top's pins" and from the clean clone of ``2aee65c`` (record "make signoff from a clean
clone"), which built the same final DEF.

Timing by stage
---------------

Worst slack in ns, functional mode. Global placement runs with ideal clocks, and it and
the clock tree stage time the slow corner alone. Up to global routing the stages time
estimated wires. Detailed routing and the final stage read the extraction at its nominal
capacitance, and the routed ECO reads it scaled as the sign-off scales it (1.12 slow,
0.88 fast).

=================================  ==========  =========  ==========  =========  =======
stage                              setup slow  hold slow  setup fast  hold fast  TNS
=================================  ==========  =========  ==========  =========  =======
global placement                   -0.68       n/m        n/m         n/m        -1.95
clock tree                         -0.80       -0.05      n/m         n/m        -8.38
repair                             +0.732      +0.250     +1.962      +0.060     0
global route                       +0.556      +0.225     +2.149      +0.062     0
detailed route                     +0.423      +0.241     +2.332      +0.072     0
routed ECO, before its repair      -0.010      n/m        n/m         +0.056     -0.3
final                              +0.550      +0.300     +2.233      +0.098     0
=================================  ==========  =========  ==========  =========  =======

n/m: not reported by that stage.

Against release 1.1 (record "Buffers at the top's pins"):

=================================  ==========  =========  ==========  =========
stage                              setup slow  hold slow  setup fast  hold fast
=================================  ==========  =========  ==========  =========
detailed route, 1.1                +0.043      +0.191     +2.119      +0.028
detailed route, 1.3                +0.423      +0.241     +2.332      +0.072
final, 1.1                         +0.462      +0.310     +2.048      +0.104
final, 1.3                         +0.550      +0.300     +2.233      +0.098
=================================  ==========  =========  ==========  =========

The misses before repair are of the size of those in the 1.1 clean clone (-0.61 ns at
global placement, -0.89 ns after the clock tree). At global placement the worst path is
the raw ``core_rst_n`` to ``u_part1/core_rst_n``, 3.68 ns against its 3.0 ns bound
through 19 buffers, and the next one ends in the estimator's product ``u_estimator.u_ly``
at -0.17 ns. After the clock tree the same reset paths to ``u_part1`` and ``u_part3``
lead at -0.80 ns, ahead of ``u_link3.in_ready`` to ``u_coef.word[4]`` at -0.71 ns, and
the worst hold misses are at the load port's inputs (``load_data[76]`` into
``u_load.skid_data``, -0.05 ns). The repair stage mended all of them (53 setup endpoints
from -0.919 ns, 280 hold endpoints with 357 hold buffers) and then repaired the shift
mode (25 endpoints), which ended at setup +1.222 ns (slow) and hold +0.061 ns (fast).

Routing
-------

Global routing left no overflow of the tracks themselves. Against the derated capacity
(Metal2 40%, Metal3 20%, Metal4, Metal5 and TopMetal1 15%) some gcell edges stay over,
with physical tracks free:

=====================================  ==========  ===============  ===================
global routes                          edges over  tracks over      edges short of
                                                                    tracks
=====================================  ==========  ===============  ===================
first routes                           4,985       8,763            708
after the rounds against overflow      244         262              0
after the hold repair                  235         250              0
=====================================  ==========  ===============  ===================

The fullest area, (1,987.2, 691.2) to (2,016.0, 720.0) um, holds 110% of what detailed
routing can fill, and 0.1% of the die lies above 100%. It sits on the spine's south edge,
23 um west of the centre channel. In the 1.1 clean clone the same stage left 26 edges
over by 26 tracks, on a spine 83 um taller. Total usage is 36.0% of the derated tracks,
with Metal5 at 52.3% and Metal3 at 48.1%.

Detailed routing started from 10,884 violations, cleared them in its first optimization
round and added 136 antenna jumpers::

    detailed route: 0 markers, 0 wiring faults of which 0 are rings

The antenna check that follows found no violation.

The 1.1 top left six markers at this stage and five after its ECO, all of them rings.
After detailed routing the clock trim put the four partition clock pins at 2.320 to
2.323 ns (aim 2.321 ns).

Routed ECO
----------

On the sign-off's corner scaling the routed top missed setup by 0.010 ns on six
endpoints, led by ``u_drain.gen_stage[0].u_stage.data[44]``, and had no hold miss. The
ECO resized 11 cells for setup (10 up, 1 down), which brought setup to +0.101 ns. The hold
repair then padded 1,005 endpoints whose hold lay within its margin, with 926 hold buffers
and 29 resized cells, and raised hold from +0.056 ns to +0.097 ns::

    eco: before, setup -0.010 ns (slow), hold 0.056 ns (fast)
    eco: 957 cells new or resized, 1745 nets routed again; 0 markers, 0 wiring faults of which 0 are rings

The 1.1 top's ECO started from -0.463 ns of setup and -0.017 ns of hold and changed
1,096 cells (956 hold buffers), routing 1,940 nets again.

Final layout
------------

The final stage placed the fill cells, found no routing fault and no antenna violation,
and wrote the final DEF (``a12cdf5e...``)::

    area: 688403 um2 of standard cells, 37311 um2 of decap (5.42%), 625157 um2 of fill
    spares: 531 cells, 59 flops
    corner slow: setup 0.550 ns, hold 0.300 ns
    corner fast: setup 2.233 ns, hold 0.098 ns

``make check-final`` found 0 faults at both levels. The partition's figures are those of
release 1.2. The top's:

=========================================  =====================================  ======================
check                                      release 1.3                            release 1.1
=========================================  =====================================  ======================
decap share of standard-cell area          5.42% (37,311 of 688,403 um2)          5.43%
spare groups, share of instances           59 groups, 1.29% of 32,071             60 groups, 1.12%
farthest flop from an unused spare         142.62 um Manhattan, from a mux2       147.90 um
                                           (``u_load.skid_data[25]``)
pin to its buffer, centre to centre        24.33 um (``call_data[26]``), inputs   20.97 um
                                           22.83 um
longest routed wire from a pin to its      25.26 um (``drain_data[85]``)          22.74 um
buffer
pins on their edge and layer               197 west, 164 east, 77 north, 56       the same
                                           south, 0 off
=========================================  =====================================  ======================

The pin buffer nearest the limit of 25 um is an output of the call port, placed by the
port buffer stage before global placement (mean 14.78 um over the 493 signal pins).

Clock
-----

``make top-clock-report`` on the final netlists and parasitics of both levels, the
partition being the 1.2 ECO partition, at the slow corner::

    clock core_clk: 20561 register clock pins (13852 in partitions, 16 SRAM), 59 unclocked
    insertion 3.628 ns (limit 5.10) at u_part3/u_drain_tx.drain_data[103]$_DFF_PP0_/CLK
    earliest  2.914 ns at u_part1/u_banks.u_bank0_lo.u_macro/A_CLK
    skew 0.715 ns (limit 0.80), late arrivals
    CLOCK REPORT PASS

==============================  ==================  ==================
figure                          release 1.1         release 1.3
==============================  ==================  ==================
insertion                       3.749 ns            3.628 ns
skew                            0.719 ns            0.715 ns
partitions' clock pins          3.031 to 3.749 ns   2.914 to 3.628 ns
top's own registers             3.331 to 3.596 ns   3.318 to 3.516 ns
register clock pins             22,529              20,561
pins no clock reaches           60                  59
==============================  ==================  ==================

The partitions' arrivals moved earlier by about 0.12 ns as a whole, so the gain lies in
the top's trunk to their clock pins. The pins no clock reaches are the top's spare flops,
whose clocks are tied.

Scan shift
----------

``make scan-shift`` traced every chain in the routed netlists of both levels and shifted
them in the simulator::

    SCAN CHAINS PASS: 27 chains of nazca_ppc, 20423 flops, longest 850
    SCAN SHIFT PASS: 27 chains of nazca_ppc, 1362 shift cycles
    SCAN SHIFT PASS: 4 chains of ppc_partition, 1362 shift cycles

The top's ten core_clk chains hold 670 or 671 flops (6,709 in all), its reg_clk chain
126, and the partition chains 849 or 850, with 59 spare flops at the top outside scan.
The longest chain is now a partition chain, so a pattern takes 850 shift cycles, against
868 in release 1.1. The simulation shifts each chain's length and its check bits, which
gives 1,362 cycles for the chains of 850, as for the partition alone (1,380 in 1.1).

Fill
----

The top's fill step filled its own area outside the partitions, 1,568,088 um2 against
1,912,131 um2 in the 1.1 clean clone. Density in percent of that area:

=======  =========  =========  ==========  =========  =========  ==========
layer    drawn 1.1  fill 1.1   total 1.1   drawn 1.3  fill 1.3   total 1.3
=======  =========  =========  ==========  =========  =========  ==========
Activ    31.82      6.56       38.38       31.02      7.81       38.83
Metal1   25.61      11.36      36.97       24.82      13.29      38.11
Metal2   7.44       32.69      40.13       7.54       33.02      40.56
Metal3   16.61      20.22      36.83       18.28      18.15      36.43
Metal4   5.20       42.75      47.95       5.75       41.10      46.85
Metal5   16.04      24.26      40.30       18.82      22.90      41.72
=======  =========  =========  ==========  =========  =========  ==========

The merge found no orphan cell, and the filled GDS is ``4093c2fd...``.

Not checked
-----------

- The top's sign-off on this layout (timing with the sign-off's parasitics, the IR drop,
  DRC with the density and window rules, LVS, the power at the workload) is in its own
  record. The filled GDS has not been read by the kit's density deck in this run.
- Flat timing across both levels, the summed IR drop, the partition XOR, the equivalence
  of the routed top and the hand-off views were not run on this layout here.
- The scan shift simulation has no delays, so hold on the chain links rests on the
  shift-mode timing.
