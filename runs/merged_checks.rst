Merged top: the kit's full deck and LVS
=======================================

The top's sign-off reads each partition as a black box, and release 1.1 ran the kit's
full deck on the merged, filled top only without its extra rules. ``make merged-drc``
runs the kit's ``run_drc.py`` with every deck, extra rules included, on a copy of the
merged, filled GDS; ``make merged-lvs`` runs the kit's LVS deck in deep mode on a copy
of that GDS with the partitions' contents, each SRAM boxed as at the partition's
sign-off, against a netlist of the top and partition written from their final netlists.
Each target prints the SHA-256 of the file it read, so that a record shows which
release it checked.

Release 1.2
-----------

DRC, ``make merged-drc`` on the top GDS of the 1.2 build of ``b0950e2``, 4 threads,
2 h 16 min, 5.9 GB at most::

    decks 39 of 39 finished, extra rules included
    rule                               markers   in SRAM
    metal1_pin_Offgrid                   16384     16384
    MERGED DRC FAIL: 16384 markers in 1 rules (16384 of them the kit SRAM's own metal1_pin_Offgrid, 0 others)

The GDS it read (``36fefbf7...``) was written before the top GDS's timestamps were
turned off (``b618fdb``). Its records equal those of the release GDS (``6347735d...``,
the same in the clean clone) once the dates of the library and cell headers are set
aside: 10,329,054 records each, compared one by one. Every marker lies in the kit's SRAM
cell ``RM_IHPSG13_1P_BLDRV``, 1,024 in each of the 16 SRAMs, as traced for release 1.1
(record "Partition fill at the top"). No other rule of the deck fired. The markers stand
in signoff/pending with this figure.

A rehearsal on release 1.1's GDS (``020ed625...``) gave the same result in 2 h 28 min.

LVS, ``make merged-lvs`` on the top GDS of the 1.2 build after the timestamp fix
(``6347735d...``, the release GDS), with the top's and the partition's final netlists,
2 h 20 min, 3.3 GB at most::

    merged_lvs_netlist: 59 library cells, black boxes: RM_IHPSG13_1P_256x64_c2_bm_bist, 123204 instances left out
    INFO : Congratulations! Netlists match.
    black box RM_IHPSG13_1P_256X64_C2_BM_BIST: 547 pins in the layout, 349 in the schematic
    layout    devices   1509066, instances   134301, circuits 61
    schematic devices   1509066, instances   134301, circuits 61
    MERGED LVS PASS: netlists match, RM_IHPSG13_1P_256x64_c2_bm_bist compared at its pins

Every circuit matched with no unmatched net, device, pin or subcircuit. The 123,204
instances left out of the netlist are fill cells, which hold no device. The SRAM box
keeps its LEF pin shapes in the layout, several for some pins, hence more pin shapes
than the schematic's pins. The run read the make recipe of ``0a3b775`` and the summary
script as committed in the next commit, whose change lets it read the kit's report. A
rehearsal on 1.1's GDS was started beside it.

Not done or not checked
-----------------------

- The SRAM's own layout is not checked by the LVS: it is a box on both sides.
