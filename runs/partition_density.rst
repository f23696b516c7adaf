Partition: Activ density and port buffers
=========================================

The partition's whole sign-off run on the build of ``6c36707`` failed one check, and the
own final check on that build failed one item. Both came from the layout changes after
the partition's last SIGNOFF PASS (``16120dd``).

What failed
-----------

The sign-off's DRC found the global Activ density under its minimum::

    FAIL  drc          3 of 4 items passed
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (989.28, 353.43) in ppc_partition

The density deck's log of that run gives ``Activ Density % = 34.40%``. Every other check
of that run passed, electrical with ``port_buffers`` included; its figures were setup
+0.603 ns, hold +0.092 ns (fast), 25.44 mW. On the build of ``16120dd`` the density was
35.03%, which the partition's routing record had listed as a weakness: a change that
takes rows from the fill cells can drop it below.

``make check-final`` on the same build failed the port register band::

    FAIL  throat:density           1515 cells fill 65.0% of the port register band, at most 65%

Causes
------

- Activ. Rows cover the core, so the kit's Activ fill (3.4 um squares at a 5 um pitch)
  fits only the die margin and the SRAM halos: 1,041 squares, 12,034 um2. The rows sit at
  33.5% Activ and the SRAMs at 36.9%. On that build a measurement of the filled GDS
  found 29,273 um2 where more Activ fill would meet the fill keep-outs (1 um wide at
  least), all of it outside the rows.
- Port band. The global-route stage of ``6c36707`` buffered every input whose net
  reached any cell but a buffer. 217 of its 218 inputs had one load, a hold-repair delay
  cell (``sg13g2_dlygate4sd1_1``, for example ``hold5314`` on ``coef_addr[0]``), which is
  a buffer. Their 217 port buffers went into the band behind the throat.

Fixes
-----

- ``flow/partition/fill_gaps.drc`` now ends with an Activ pass: 2 um squares, then 1 um
  squares (AFil.a1), each grid fitted to its gap, at the filler spacing (AFil.b) and the
  keep-outs of rules AFil.c to AFil.i. On the build of ``278d072`` it adds 2,640 and
  1,534 squares; Activ fill is 24,128 um2 and the density 35.23% (measured on the filled
  GDS by a KLayout script, and 35.2% in the sign-off run below).
- The stage now buffers an input only where a load on the port's net is neither a
  buffer, a delay cell nor a port register (``port_safe_loads`` in
  ``flow/partition/route_settings.tcl``). Two inputs get a buffer: ``core_rst_n``
  (reset bypass mux) and ``test_mode``.

Results
-------

==================================  ================  ================
figure                              build 6c36707     build 278d072
==================================  ================  ================
Activ density (sign-off deck)       34.40%            35.2%
port buffers added at global route  218               2
port register band                  65.0% (fail)      62.5%
flow setup / hold fast              +0.67 / +0.09     +0.65 / +0.08
sign-off setup, slow                +0.603 ns         +0.563 ns
sign-off hold, fast                 +0.092 ns         +0.080 ns
sign-off power                      25.44 mW          25.44 mW
SRAM leads, slow, extracted         0.530-0.556 ns    0.522-0.557 ns
==================================  ================  ================

The sign-off run on ``278d072`` passed all 27 checks that judge the layout and the
sources, and failed only on its pending list: the row for electrical had nothing left
under it::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row ppc_partition:electrical: remove the row

The rows were removed (``ef3deb7``) and the run repeated with ``--record``::

    SIGNOFF PASS ppc_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with the same figures (runs/signoff_ppc_partition.txt, runs/signoff.csv). A clean clone
of ``ef3deb7`` built by ``make signoff`` gave the same final DEF and filled GDS, byte for
byte.

Own checks on the build of ``278d072`` (top rebuilt on its views): ``make check-final``
0 faults at both levels; ``make top-clock-report`` insertion 3.541 ns, skew 0.623 ns;
``make scan-shift`` 21 of 21 chains; ``make flat-timing`` (flow parasitics) func setup
+0.493 ns, hold +0.044 ns (fast), shift setup +2.451 ns, all four sessions pass.

Not checked
-----------

- The Activ pass was judged by the sign-off's DRC run on the whole GDS only; no separate
  run of the AFil rules on a bad input was made.
- The Activ density is 0.2 points over its minimum. A layout change that takes rows from
  fill cells can again bring it near the limit; the margin and halos are full.
