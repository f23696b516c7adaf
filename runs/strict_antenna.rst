Strict antenna check of release 1.2
===================================

Why
---

The sign-off's antenna check passed at both levels, and the requirements ask for zero
antenna violations. Two gaps remain that it does not close. The partition's abstract
carries no antenna values to the top, so a top net that ends on a partition pin is judged
without the partition's gates behind it. And the kit's antenna deck counts a diode
wherever on the net it sits: a gate that a diode joins only through a higher metal
passes, although the lower metals were etched while the gate had no diode. Both levels'
flows put a diode (``sg13g2_antennanp``) beside each partition input, and the top put
1,764 beside each partition input and each gate that a partition drives (record "Top
route"), but no run had read the merged GDS with a deck that sees the order of the
layers.

The check
---------

``make strict-antenna`` writes a copy of the kit's antenna deck into the build folder
(``scripts/strict_antenna_deck.py``; the project keeps only the four edits, each of
which must match the kit's text exactly once). In the copy a metal or via layer's area
counts for a gate only while no diode of more than 0.16 um2 is joined through the layers
up to that one, and every gate is judged against the ratios without diode (Ant.b 200,
Ant.d 20). The other rules stay as the kit has them. The copy runs in deep mode on a
copy of each level's filled GDS; ``scripts/strict_antenna_summary.py`` reads the report,
requires every one of the 31 rules that the deck writes, and passes only with no marker.

``make strict-antenna-fault`` is the bad input: an inverter whose input carries a
20 x 100 um Metal2 plate, with a diode cell joined only through a Metal3 bridge
(``scripts/strict_antenna_fault.py``, built from the kit's cell layouts at run time).
The strict deck must mark it and the kit's deck must pass it::

    STRICT ANTENNA FAIL: 12 markers in 31 rules     (Ant.b_Metal2 to Ant.b_TopMetal2, 2 each)
    KIT ANTENNA PASS: 0 markers in 31 rules
    STRICT ANTENNA FAULT PASS: the strict deck marks the gate from Metal2 up, the kit's deck passes it

The deck writer was also seen to stop on a kit deck with one edited line (``edit 'diode
flag' matches 0 times``), and the summary on a missing report (``STRICT ANTENNA FAIL: 0
markers in 0 rules, 1 problems``).

Results
-------

Run by ``make strict-antenna THREADS=8`` at ``a7bd96f`` on the GDS of the 1.2 build
(the same files as the release's, by digest)::

    partition  ppc_partition.gds  sha256 da5880d9...  31 of 31 rules, 0 markers, 6 min 59 s, 1.5 GB
    STRICT ANTENNA PASS: 0 markers in 31 rules
    top        nazca_ppc.gds      sha256 6347735d...  31 of 31 rules, 0 markers, 23 min 25 s, 3.2 GB
    STRICT ANTENNA PASS: 0 markers in 31 rules

The release clone (``1212a8f``, fast-forwarded to ``102e494`` with its build kept) gave
the same on the same files: partition 6 min 17 s, top 24 min 27 s (record "make signoff
from a clean clone", section Release 1.2). A first run by hand, with the same deck and 4 threads for the partition, gave the same
result (partition 6 min 37 s; top 22 min 52 s at 8 threads, 3.3 GB).

What it does not cover
----------------------

- The deck judges the layout as drawn in GDS; the SRAMs are the kit's layouts, read as
  they are.
- A marker of a ratio between 200 and 220 would fail this check, although the sign-off
  command's help (closing) says such a ratio may stand under this stricter reading; none was found,
  so the question did not arise.
- Both targets run in ``make signoff``; the clean clone's ``make signoff`` of release 1.2
  (``1212a8f``) predates them, and they were run in that clone afterwards on its build.
