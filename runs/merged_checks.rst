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

Release 1.5
-----------

Both targets ran side by side on the filled top GDS of the 1.5 build (layout of
``0091a0c``, ``2ff6a075...``), 3 threads each, while the sign-offs, the own checks and a
clean clone's build ran. An earlier pair, on the first 1.5 layout (``a2c3aaa6...``), was
stopped after 1 h 27 min when that layout was replaced, and gave no result.

DRC, ``make merged-drc``, 2 h 4 min, 5.1 GB at most::

    rule                               markers   in SRAM
    metal1_pin_Offgrid                   16384     16384
    MERGED DRC FAIL: 16384 markers in 1 rules (16384 of them the kit SRAM's own metal1_pin_Offgrid, 0 others)

As in releases 1.2 to 1.4, every marker is the kit SRAM's own Metal1 pin off the grid,
and no other rule fired. The markers stay in signoff/pending.

LVS, ``make merged-lvs`` with the top's and the ECO partition's final netlists, 1 h 49
min, 2.8 GB at most::

    layout    devices   1402200, instances   127733, circuits 61
    schematic devices   1402200, instances   127733, circuits 61
    MERGED LVS PASS: netlists match, RM_IHPSG13_1P_256x64_c2_bm_bist compared at its pins

Release 1.4
-----------

Both targets ran side by side on the filled top GDS of the 1.4 build (layout of
``bd345ef``, ``6669e773...``), 4 threads each, while the sign-offs and the own checks
ran.

DRC, ``make merged-drc``, 1 h 50 min::

    rule                               markers   in SRAM
    metal1_pin_Offgrid                   16384     16384
    MERGED DRC FAIL: 16384 markers in 1 rules (16384 of them the kit SRAM's own metal1_pin_Offgrid, 0 others)

As in releases 1.2 and 1.3, every marker is the kit SRAM's own Metal1 pin off the grid,
and no other rule fired. The markers stay in signoff/pending.

LVS, ``make merged-lvs`` with the top's and the ECO partition's final netlists, 1 h 50
min::

    layout    devices   1405484, instances   128467, circuits 60
    schematic devices   1405484, instances   128467, circuits 60
    MERGED LVS PASS: netlists match, RM_IHPSG13_1P_256x64_c2_bm_bist compared at its pins

Release 1.3
-----------

Both targets ran side by side on the filled top GDS of the 1.3 build (layout of
``a321027``, ``4093c2fd...``, the same digest in the clean clone of ``2964f57``), 4
threads each, while the sign-offs ran.

DRC, ``make merged-drc``, 1 h 42 min, 5.3 GB at most::

    rule                               markers   in SRAM
    metal1_pin_Offgrid                   16384     16384
    MERGED DRC FAIL: 16384 markers in 1 rules (16384 of them the kit SRAM's own metal1_pin_Offgrid, 0 others)

As in release 1.2, every marker is the kit SRAM's own Metal1 pin off the grid, and no
other rule fired, so no shape of the new top's layout, its TopMetal2 series, taps or
fill among them, gave a marker. The markers stay in signoff/pending.

LVS, ``make merged-lvs`` with the top's and the ECO partition's final netlists, 1 h 46
min, 2.8 GB at most::

    layout    devices   1403670, instances   127945, circuits 62
    schematic devices   1403670, instances   127945, circuits 62
    MERGED LVS PASS: netlists match, RM_IHPSG13_1P_256x64_c2_bm_bist compared at its pins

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
script as committed in the next commit, whose change lets it read the kit's report. The
rehearsal on 1.1's GDS (``020ed625...``) also matched, in 2 h 21 min and 3.4 GB; 2 h 08
min of it is the single-threaded joining of the top's nets to the partitions', so the
3 h time-out leaves about 40 min.

How the LVS differs from a plain run of the kit's deck, and why:

- The kit's deck purges both netlists after its device mapping, whatever its switches
  say, and so deletes an empty black box with its pins: a swapped SRAM pin would pass
  unseen. scripts/merged_lvs_boxes.rb, loaded ahead of the deck, does the same purge but
  keeps the named boxes whole, so the target starts the kit's ``sg13g2.lvs`` itself, in
  deep mode with the switches that ``run_lvs.py`` passes, with top-level pins and device
  combining and without the deck's simplification. That runner also returns 0 on a
  mismatch, so the verdict is read from the log and the report. The kit's files are
  unchanged.
- The fill shapes are left out of the LVS copy of the GDS, after a check that no fill
  shape touches a drawn shape on its layer (0 did; a touching one fails the target).
  Each fill shape would be a floating net that the purge removes one at a time, and a
  first partition run was still purging after 50 min.
- About 645,000 via and fill-cell instances are flattened into their parents, for the
  same reason; the deck's own alignment step flattens them later anyway.
- Fill cells, which hold no device, are left out of the schematic netlist; decap,
  antenna and tie cells stay in.

Seen to fail: the same LVS of the partition alone matched in 7 min, and with ``A_DIN<0>``
and ``A_DIN<1>`` of one SRAM swapped in the schematic it failed (2 nets and 2
subcircuits unmatched).

Not done or not checked
-----------------------

- The SRAM's own layout is not checked by the LVS: it is a box on both sides, compared
  at its pins.
- The LVS relies on a hook of ours loaded ahead of the kit's deck (above); a later kit
  deck that purges differently needs the hook read again.
