Releases
========

A release is a commit of the main branch. Its build is made from a clean clone of that
commit with an empty build folder, by ``make signoff`` and ``make views``, and its
read-back and the sign-off's release runs at both levels are recorded in the run record
"make signoff from a clean clone". The repository carries no tags, so a release is named
by its commit alone.

=======  ===========  ============================================================
release  commit       record
=======  ===========  ============================================================
1.1      ``2aee65c``  run record "make signoff from a clean clone", section Release 1.1
1.0      ``1718dcc``  run record "make signoff from a clean clone", section Release 1.0
=======  ===========  ============================================================

Release 1.1
-----------

What changed against release 1.0:

* The top has a fixed ``sg13g2_buf_4`` beside every signal pin, as the only load of an
  input and the only driver of an output, and each clock pin drives its tree's root
  buffer beside the pin (specification, section Pin buffers). The centre channel keeps
  eight rows at the north and south die edges for the register port and test pins'
  buffers. The largest input pin capacitance fell from 200.3 fF (``scan_in[9]``) to
  8.25 fF (``csr_wdata[30]``) at the slow corner.
* The top's flow has an ECO stage that repairs setup and hold on the routed wires, with
  the extraction scaled as the sign-off scales it.
* The partition's timing views are written from parasitics with the kit's via
  resistance and the sign-off's corner scaling. The 44 ps between the slow view and the
  netlist at ``scan_in[9]`` are gone, and ``make partition-view-check`` holds every
  partition port within 25 ps.
* The views' read-back passes at every corner with its 25 ps bound (8.6 ps at most). It
  also holds every LEF pin to its buffer in the netlist (antenna gate or diffusion area,
  stub) and every input's capacitance to 10 fF.
* ``make equiv-units`` proves each level's synthesized netlist equal to the RTL, which
  closes the compare points that the sign-off's ``rtl`` check left to random simulation.
  It is part of ``make signoff``.
* The RTL, the partition's layout and the locked limits are unchanged.

Open at release 1.1: signoff/pending is empty. The weaknesses that stay listed are in
the README (Open items): the kit SRAM's offgrid markers, the partition's Activ margin,
the views' residual 20 ps from the extractor, and the checks not run (the merged GDS's
LVS with the partitions' contents, the deck's extra rules on the merged top).

Release 1.0
-----------

The first release, with both levels signed off and one own check missed: the views'
read-back on ``scan_in[9]`` at the slow corner. Its README held the block back from
hand-off on that miss. Release 1.0 still builds from its commit: on the day of release
1.1 a clean clone of ``1718dcc`` rebuilt its filled GDS files with the SHA-256 recorded
at release 1.0 (run record "make signoff from a clean clone", section
Release 1.0 rebuilt again).
