Top spares by Manhattan reach and balanced top chains
======================================================

Two targets of the hand-off were met only in part on the signed-off top of ``99020d1``:
the spare groups reached every flop within 150 um in a straight line (143 um) but not
by Manhattan distance (188 um), and the top's four core_clk chains held 2,169 or 2,170
flops against 849 or 850 in each partition chain.

Spare groups
------------

Spares are joined by routing, so their reach is Manhattan. The top's groups stood on a
grid of three rows across the spine, spaced for the straight reach; the corners between
four grid places were up to 188 um away by Manhattan distance. Two other layouts were
tried on the build of ``6b9fb92`` before the one kept:

============================================  ========  ==========  =================
groups placed by                              groups    share       farthest flop
============================================  ========  ==========  =================
grid of three rows (``99020d1``)               51       0.98%       143 um straight,
                                                                    188 um Manhattan
greedy, the place covering most flops first    83       1.87% (a)   within 150 um
greedy, swept from the westmost flop           93       2.09% (a)   within 150 um
diamond lattice of the reach (kept)            60       1.16%       147.54 um Manhattan,
                                                                    132.39 um straight
============================================  ========  ==========  =================

(a) the flow's count with the tie cells, of all instances; the kept row is make
check-final's, without ties, of instances other than fill and decap.

The lattice is the tiling of the plane by Manhattan diamonds: rows 135 um apart (90% of
the reach) from the spine's south edge, groups 270 um apart along a row and every other
row shifted by 135 um. Places with no flop within reach are left out, which drops the
places over the centre channel. After legalization one flop was 150.0 um from the
nearest group, and the flow added a group at it. The partition keeps its grid, which
already met 150 um by Manhattan distance (139.80 um).

The first lattice put a group at each mouth of the centre channel, where the register
port's bus turns into the spine, and the detailed router then stopped with 6 to 18
markers left there (shorts between ``csr_*`` nets at x = 2039.9 um, y = 1106.6 um).
The cause was not the group alone: once the partitions' abstracts covered their
margins (record "Partition fill kept clear of the top"), the bus came down the channel
against a wall of via stacks, which the spine's rails drew at every row where they
crossed the channel's supply trunks. The spine's rows now stop at the channel's sides;
with that, the lattice routed with no marker.

``make check-final`` on the build of ``6436858``::

    PASS  spares:share             60 groups, 420 spare cells and 120 ties, 1.16% of 36299 instances (fill and decap aside)
    PASS  spares:reach             8803 flops, farthest 147.54 um Manhattan from a spare flop (132.39 um straight), ...
    PASS  spares:reach             3397 flops, farthest 139.80 um Manhattan from a spare flop (110.04 um straight), ...

The check now judges reach by Manhattan distance and prints the straight one beside it.

Chains
------

The plan fixed four core_clk chains at the top, so the top's 8,677 core_clk flops made
chains two and a half times as long as the partition's, and every pattern took 2,170
shift cycles. The scan ports were widened from 21 to 27 bits (``2ceb0f8``) and the top
stitches ten core_clk chains in stripes of equal count from west to east:

=================  ==================  ==================
chains             ``99020d1``         ``2ceb0f8`` on
=================  ==================  ==================
partition, 0-15    849 or 850          849 or 850
top core_clk       16-19: 2,169-2,170  16-25: 867 or 868
top reg_clk        20: 126             26: 126
shift cycles       2,170               868
=================  ==================  ==================

The longest top chain is 2.1% over the longest partition chain. The top's floorplan
check now traces every top chain on the placed layout and holds the longest core_clk
chain within a tenth of the partition chains, which it reads from the partition's
stitch log. ``make scan-shift`` on the build of ``6436858``::

    SCAN CHAINS PASS: 27 chains of nazca_ppc, 22391 flops, longest 868
    SCAN SHIFT PASS: 27 chains of nazca_ppc, 1380 shift cycles

(the simulation shifts each chain's length plus its check bits). Shift-mode timing at
both corners is part of the top's sign-off run of the same layout (runs/top_signoff.rst).

Not checked
-----------

- The lattice was judged on this top alone; a change of the spine's height moves it.
- The scan simulation still has no delays.
