Final checks of both levels
===========================

``make check-final`` holds the routed and filled DEF of each level to the targets that
the sign-off does not measure: decap share, spare groups, utilization, the partitions'
arrangement and channels, and pin sides. ``scripts/check_final.tcl`` runs in OpenROAD
with ``LEVEL`` set to ``partition`` or ``top``. It reads the kit's LEFs and the level's
final DEF (the top also reads the partition's abstract), prints one PASS or FAIL line
per item, and exits 1 on any FAIL and on an input that is missing, empty or can't be
read. The rule reads ``build/partition/final/ppc_partition.def``,
``build/top/final/nazca_ppc.def`` and ``build/top/views/ppc_partition.lef`` as they
stand and starts no layout stage, so it runs after ``top-final``. A level passes only
on its own summary line with no faults, so a crash or a time-out fails the rule.

The partition, throat and pin checks are procs in ``scripts/checks_common.tcl``, which
the two floorplan checks now source as well. Their logs on the placed DEFs are the same
byte for byte before and after the change, and so are their logs on five bad placed
DEFs (an SRAM or a partition turned, a pin moved at each level, a partition renamed)
run with the old and the new scripts.

Items
-----

==================  ==========================================================================
item                rule
==================  ==========================================================================
input:final         fill cells present, every row that holds a cell filled to its last site,
                    every signal net with two pins or more wired
utilization         partition: every cell but fill, the SRAMs included, over the core area,
                    within 0.50 to 0.60 (the placed check's band); top: printed, no target
decap:share         decap area at least 5% of the standard cells' area without decap and fill
spares:share        spare gates and flops (ties aside) 0.5% to 2% of the instances without
                    fill and decap, which we read as about 1%
spares:tied         every input of a spare cell on a net driven by a tie cell; a spare flop's
                    clock may be on a driven clock net
spares:scan         no spare flop is a scan flop, and no spare output drives anything
spares:reach        no flop farther than 150 um from a spare flop, straight line between cell
                    centres
partitions, throat  four partitions 2x2, fixed, ``u_part2`` and ``u_part3`` MX, every signal
                    pin on the edge that faces the spine (top)
channel             at most 60 um between the west and east partition of each row (top)
pins                partition: signal pins on the north edge in the throat on Metal2 or
                    Metal4, core_clk mid-throat, supply pins on TopMetal1; top: each port
                    on its side and layer, core_clk in the southwest corner
==================  ==========================================================================

Flops are found by their pins (CLK and Q, no GCLK), so the check needs no Liberty.
Spare cells are those named ``spare*``. At the top the spare flop of a group is
``spare_N_0`` rather than ``spareN_flop`` as in the partition, so a spare flop is a
spare cell whose master is a flop.

Results
-------

Both levels pass on the final DEFs of the partition (built at 09:03) and of the top
(built at 09:11, and again at 09:29 after the flow rebuilt it while we worked):

===========================  ======================  ======================  ======================
figure                       partition               top (09:11)             top (09:29)
===========================  ======================  ======================  ======================
standard cells               394,119 um2             846,692 um2             847,983 um2
decap                        21,675 um2, 5.50%       46,389 um2, 5.48%       46,456 um2, 5.48%
fill                         487,678 um2             817,409 um2             816,050 um2
utilization                  0.573 (0.557 without    0.864 with the          0.864 and 0.468
                             decap), start 0.52      partitions, 0.467       
                                                     outside them            
spare groups                 61                      51                      51
spare cells, ties            305, 122                357, 102                357, 102
spare share                  1.43% of 21,376         0.98% of 36,458         0.98% of 36,543
farthest flop, straight      105.74 um               138.67 um               138.67 um
farthest flop, Manhattan     139.74 um               187.14 um               187.14 um
channels                                             60.00 um, 60.00 um      60.00 um, 60.00 um
signal pins off their side   0 of 440                0 of 483                0 of 483
===========================  ======================  ======================  ======================

Lines from the logs::

    PASS  utilization              0.573 of the core with decap, 0.557 without, +5.3 points on the 0.52 start, band 0.50 to 0.60
    PASS  spares:reach             3397 flops, farthest 105.74 um from a spare flop (139.74 um Manhattan), u_crosstalk.operand\[32\]$_DFF_P_
    NOTE  rows:empty               35 rows without any cell, 50168 um2
    NOTE  throat:cells             0 cells in the throat, 789.28 to 1189.28 um above y 584.30 um
    check_final: partition 0 faults
    PASS  spares:reach             8803 flops, farthest 138.67 um from a spare flop (187.14 um Manhattan), u_link2.call_data\[32\]$_DFF_P_
    PASS  channel:north            60.00 um between u_part2 and u_part3
    check_final: top 0 faults

Notes on the figures:

- The reach is judged on the straight distance. The partition's spare stage places its
  groups against 140 um Manhattan and the top's against 150 um straight, so the top
  would fail a Manhattan reading by 37 um.
- The spare share counts usable cells. With the ties the partition has 427 of 21,376
  (2.00%) and the top 459 of 36,458 (1.26%).
- The partition's utilization counts decap as a cell. The 55.6% in the partition's route
  record leaves decap out, as the 0.557 here does.
- The partition's port throat holds no cell at all after detailed placement, and its 35
  rows get no fill either. After global placement 405 cell centres lie there, so
  legalization moves every cell out of the 65% partial blockage. The port registers
  sit in the band below bank 1 instead (``u_in_rx.data_q[0]`` is placed at 350, 559 um,
  and its pin is at 801.6, 706.5 um). The plan places them in the throat, and no target
  of this check bounds that, so the line is a NOTE.

Seen to fail
------------

Each bad input is an edited copy of a final DEF in the check's own build folder, run by
the script with ``LEVEL`` set. Two were also run through ``make check-final`` with
``FINAL_PARTITION_DEF`` and ``FINAL_TOP_DEF`` pointed at them, which exited 2, and so
did a run with a missing top DEF and one with a 1 s time-out.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - result (exit 1 in every case)
   * - partition, 187 decap_8 replaced by fill of their width
     - ``FAIL decap:share 4.90%, 19300 um2 of decap on 394119 um2``
   * - top, 386 decap_8 replaced the same way
     - ``FAIL decap:share 4.90%, 41486 um2 of decap on 846692 um2``
   * - partition, ``spare35_flop`` swapped with fill 1.2 mm away
     - ``FAIL spares:reach ... farthest 154.68 um from a spare flop``
   * - top, ``spare_16_0`` swapped with fill 3.9 mm away
     - ``FAIL spares:reach ... farthest 209.06 um from a spare flop``
   * - top, ``u_part1`` moved 10 um east
     - ``FAIL channel:south 70.00 um between u_part0 and u_part1``
   * - top, ``u_part3`` moved 10 um east
     - ``FAIL channel:north 70.00 um between u_part2 and u_part3``
   * - top, ``call_valid`` moved to the west edge
     - ``FAIL pins:right 164 pins, 1 off their stretch or layer call_valid``
   * - top, ``core_clk`` moved to the southeast corner
     - ``FAIL pins:clock core_clk at 4100.00 0.36``
   * - top, port ``test_mode`` renamed ``test_mode_b``
     - ``FAIL pins:sides 1 ports with no side``, and ``pins:bottom`` for the old name, which the net still names
   * - top, ``u_part3`` turned from MX to R0
     - ``FAIL partitions:u_part3`` and ``FAIL throat:u_part3 440 of 440``
   * - top, ``u_part3`` renamed
     - ``FAIL partitions:names``, and the check stops there
   * - partition, ``in_data[0]`` moved over bank 1's SRAM
     - ``FAIL pins:sides 1 outside the throat ... {in_data[0]}``
   * - partition, ``core_clk`` moved to ``in_data[0]``'s place
     - ``FAIL pins:clock core_clk at 801.6, throat middle 989.28``
   * - partition, one VDD pin shape on Metal5
     - ``FAIL pins:supply on Metal5 TopMetal1``
   * - partition, one spare NAND input off its tie net
     - ``FAIL spares:tied 1 inputs not tied ...: spare0_nand2_2/A``
   * - partition, a spare NOR output joined to a net
     - ``FAIL spares:scan ... 1 outputs in use: spare0_nor2_2/Y``
   * - partition, ``spare0_flop`` made a scan flop
     - ``FAIL spares:scan``, with ``spares:tied`` (SCD and SCE open) and ``input:final`` (the wider cell overlaps its row)
   * - partition, groups 10 and up renamed ``kept*``
     - ``FAIL spares:share 0.23%`` and ``spares:reach 468.72 um``
   * - partition, rows below 45 um removed
     - ``FAIL utilization 0.609 of the core``
   * - partition, one fill cell removed
     - ``FAIL input:final 43307 fill cells, 1 rows with gaps``
   * - placed DEF of either level
     - ``FAIL input:final 0 fill cells ...``, with decap and spares
   * - first half of the partition DEF
     - ``FAIL input:files read failed: ODB-0421``
   * - missing DEF, missing abstract, ``LEVEL=bogus``
     - ``FAIL input:files`` or ``FAIL input:level``

Run times
---------

On 4 threads, with the machine shared:

===================  ===============  ============
run                  wall time        peak memory
===================  ===============  ============
partition            3 to 5 s         0.28 GB
top                  5 to 10 s        0.42 GB
``check-final``      7 to 15 s
===================  ===============  ============

Not checked
-----------

- The top's utilization has no target and is only printed.
- The partition's abstract is not compared with the partition's final DEF.
- Margins, spine height, supply trunks and taps, keep-outs, routing layers and scan
  chains are held only on the placed DEFs by the floorplan checks, and the chains on
  the routed netlists by the scan shift check.
- The density fill of the GDS is left to the sign-off's DRC.
- Only a group's flop is judged for reach, not where its gates stand.
- The top's pin sides and layers come from the flow's own settings, as in the top's
  floorplan check, so a wrong setting that the layout follows would pass.
- The rule is not yet called by ``make signoff``.
