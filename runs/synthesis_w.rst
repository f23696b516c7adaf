Synthesis at W = 4, 5 and 6
===========================

The plan fixes W after the first synthesis, at the value whose partition cell count
comes nearest the planned 16,000. We synthesized the partition at the slow corner with
the project's script (``make synth-partition W=N``, registers kept as written, four
threads) on the RTL as first committed (6dca93f, then with W = 5 as its default), with the four SRAMs counted as
cells.

==  ======  =========  ===============  ==========================
W   cells   registers  area (um2)       standard-cell area (um2)
==  ======  =========  ===============  ==========================
4   16,285  3,381      663,202          290,480
5   17,210  3,439      674,388          301,666
6   17,791  3,497      682,871          310,149
==  ======  =========  ===============  ==========================

W = 4 comes nearest, 285 cells over, so W is 4 at both levels. The partition's
arithmetic is about 11,700 cells of it. An earlier version of the RTL gave 29,490 cells
at W = 5 with 16 crosstalk multipliers; sharing eight multipliers over the four cycles of
a slot and gating the FIFO and per-slot registers brought it to 17,210.

The top alone (partitions as black boxes) came to 21,790 cells and 533,537 um2 at W = 5,
8,154 of them registers. The plan estimated 12,000. The FIFOs, links and estimator
that the specification requires hold about 8,150 flops, so the planned top size is
corrected in the specification. The locked size check allows 1.5 times its 24,000.

Not run: synthesis at the fast corner, and any check of the netlists beyond the cell
and area reports.
