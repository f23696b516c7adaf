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
1.2      ``1212a8f``  run record "make signoff from a clean clone", section Release 1.2
1.1      ``2aee65c``  run record "make signoff from a clean clone", section Release 1.1
1.0      ``1718dcc``  run record "make signoff from a clean clone", section Release 1.0
=======  ===========  ============================================================

Main builds release 1.3: the partition of release 1.2 and a new top. The top of release
1.2 was the 1.1 top with the ECO partition in its GDS, and main no longer builds it, so
releases 1.1 and 1.2 are rebuilt from their own commits. In a clean clone of the
repository with an empty build folder, release 1.2 is rebuilt and checked by::

    git checkout 1212a8f
    make signoff
    make views
    make views-check
    signoff run signoff/ppc_partition_eco.toml --release
    signoff run signoff/nazca_ppc_eco.toml --release

Its ``make signoff`` rebuilds release 1.1 of both levels, stops unless both GDS files
equal the released digests, applies the ECO and signs off both levels on their ECO
configurations. At release 1.1, ``make signoff`` builds both levels to GDS from their
sources and signs them off on their own configurations::

    git checkout 2aee65c
    make signoff
    make views
    make views-check
    signoff run signoff/ppc_partition.toml --release
    signoff run signoff/nazca_ppc.toml --release

Release 1.3
-----------

Release 1.3 is not yet released. What changes against release 1.2:

* The top's stores are resized and the top is laid out again from its RTL, on a
  smaller spine and die.
* The partition is release 1.2's as it stands. ``make signoff`` rebuilds the 1.1
  partition from its unchanged sources, stops unless its GDS equals the released digest
  (eco/release_1_1.sha256 now holds the partition's line alone), and applies the
  metal-only ECO. The new top takes the views and the GDS of that ECO partition.
* The top is signed off with its ordinary configuration (signoff/nazca_ppc.toml), with
  the ECO partition as its macro and goals on the top's synthesized cells and its die
  area. Its design holds release 1.2's bench on the patched partition RTL and the
  resized top RTL.
* The 1.2 top's configuration, its stand-ins for the frozen check (``make
  eco-top-frozen`` and the top half of ``make eco-xor``) and the ``tool:`` rows that
  they covered are gone from main. The own checks run on the ECO partition and the new
  top under their plain names (``make check-final``, ``scan-shift``, ``flat-timing``,
  ``top-clock-report``, ``ir-total``, ``partition-xor``, ``equiv-units``,
  ``partition-view-check``).

Release 1.2
-----------

What changed against release 1.1:

* A call whose intensity field is 0 (0 < ``x1`` < 16) carries quality 0 (specification,
  Release 1.2; interface specification, Call word). Nothing else in the function, the
  call word's format or the latency changes.
* The change is a metal-only ECO of release 1.1's final partition database on nine
  spare gates (eco/partition_eco.tcl): no cell is added, removed, moved or resized, and
  no layer below Metal1 differs from 1.1 in either level's GDS. The top's layout is
  1.1's, with the ECO partition in its GDS; the partition's abstract is unchanged.
* The sources of 1.1 are unchanged. The RTL, model and bench changes are patches in
  eco/, which make applies to a copy; ``make signoff`` rebuilds 1.1, checks its GDS
  files against eco/release_1_1.sha256 and only then runs the ECO.
* Each level has an ECO sign-off configuration (signoff/ppc_partition_eco.toml,
  signoff/nazca_ppc_eco.toml) with the locked limits, a ``[frozen]`` table and goals of
  no cell change.
* ``make merged-drc`` and ``make merged-lvs`` run the kit's full deck with its extra
  rules and an LVS with the partitions' contents on the merged, filled top.

Open at release 1.2: the top's frozen check and the goals that read its figures, on
``tool:`` rows of signoff/pending (the check refuses a start equal to the final layout,
which the 1.2 top's is by design); ``make eco-top-frozen`` and ``make eco-xor`` stand in.
The top's verdict is therefore SIGNOFF OPEN, and release 1.2 is not signed off for
hand-off by the sign-off command. The weaknesses that stay listed are in the README
(Open items).

After the release commit, ``make strict-antenna`` (the kit's antenna deck made stricter,
each metal counted until a diode joins it) was added to ``make signoff`` and run on the
release's GDS files, in the working tree and in the release clone: 0 markers at both
levels (run record "Strict antenna check of release 1.2"). The design files and GDS of
release 1.2 are unchanged by it.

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
