Flat timing across both levels
==============================

The top's sign-off times the four partitions through their timing views, so paths inside
a partition and the partition's own clock tree are seen only as Liberty arcs. ``make
flat-timing`` times the whole block instead. It links the top's routed netlist with the
partition's routed netlist, reads the top's parasitics and the partition's parasitics
under each of ``u_part0`` to ``u_part3`` (``read_spef -path``), and reads the committed
constraints of the mode. Each of the four sessions (func and shift, slow and fast) loads
one corner's Liberty alone, because a second corner in the same session mixes the
corners' clock latencies. A session passes only when setup and hold slack are not
negative and no endpoint is unconstrained. Each session writes
``build/top/reports/flat_MODE_CORNER.rpt`` with the figures, the slack by region, the
worst 10 setup and hold paths in full and the output of ``check_setup``. The four
verdicts are collected in ``flat_timing.txt``.

We ran it on two builds of both levels:

- build A, the routed layout that the top's sign-off run was taken from (setup +0.339 ns,
  hold +0.051 ns, see the record "Top sign-off, first whole runs");
- build B, the rebuild of both levels that followed it. Its views were judged by a sign-off
  run of the timing checks alone.
- build C, the top rebuilt from its repair stage on. Build B's top had taken the new slow
  view of the partition but kept fast and typical views of the partition before it,
  because only the slow view and the abstract were prerequisites of the top's stages.
  Every corner's view is now brought up to date ahead of the top's first stage.

Results
-------

Slack in ns. "Flow RC" is the flow's final parasitics (``build/top/final`` and
``build/partition/final``), which the make rule reads. "Sign-off RC" is the same session
on the parasitics that the sign-off extracted for each corner (max RC at the slow corner,
min RC at the fast one), given to the rule through ``FLAT_TOP_SPEF_slow``,
``FLAT_TOP_SPEF_fast`` and the two ``FLAT_PARTITION_SPEF_*``. "Views" is the top's own
sign-off of the same build. The reports in ``build/top/reports`` are those of build B
with the flow's parasitics.

=====  ===========  ================  ================  ===============
build  session      flow RC           sign-off RC       views
                    setup / hold      setup / hold      setup / hold
=====  ===========  ================  ================  ===============
A      func slow    +0.258 / +0.026   +0.107 / +0.027   +0.339 / +0.292
A      func fast    +2.298 / -0.020   +2.323 / +0.004   +2.408 / +0.051
A      shift slow   -0.222 / +0.027   -0.549 / +0.027   +1.148 / +0.292
A      shift fast   +3.973 / -0.020   +4.011 / +0.004   +4.791 / +0.051
B      func slow    +0.443 / +0.191   +0.146 / +0.162   +0.147 / +0.268
B      func fast    +2.228 / +0.025   +2.254 / +0.013   +2.310 / +0.050
B      shift slow   +0.493 / +0.191   +0.220 / +0.162   +1.043 / +0.268
B      shift fast   +4.255 / +0.025   +4.275 / +0.013   +4.639 / +0.050
C      func slow    +0.445 / +0.142   n/r               n/r
C      func fast    +2.328 / +0.030   n/r               n/r
C      shift slow   +0.478 / +0.143   n/r               n/r
C      shift fast   +4.250 / +0.030   n/r               n/r
=====  ===========  ================  ================  ===============

n/r: not run at the time of this record; ``make signoff`` runs the sessions of build C on
the sign-off's parasitics after both sign-offs.

Build A fails three of the four sessions with the flow's parasitics and one with the
sign-off's. Build B passes all four with either. Every session timed 53,485 endpoints
(53,484 in build B), none unconstrained. The next two sections look at the misses of
build A.

Port hold at the fast corner
----------------------------

The six hold misses of build A (TNS -0.050 ns) are all ``call_data`` outputs. With the
flow's parasitics the worst reads::

    Endpoint: call_data[4] (output port clocked by core_clk)
                                1.327    1.327   clock network delay (propagated)
                       0.070    0.001    1.554 v call_data[4] (out)
                                         1.554   data arrival time
                                1.580    1.580   clock network delay (propagated)
                                0.050    1.630   clock uncertainty
                               -0.056    1.574   clock reconvergence pessimism
                                         1.574 ^ u_part2/spare30_flop/CLK (sg13g2_dfrbpq_1)
                                0.000    1.574   output external delay
                                        -0.020   slack (VIOLATED)

The output budgets count from the mean clock arrival at the registers. Flat, that mean
takes in the 13,848 partition register pins, whose clock arrives later than the top's,
and the reference pin becomes a partition flop clocked 0.25 ns after the call register.
In the top's own sign-off the reference is a top register (``u_link0.drain_data[100]``).
The miss therefore comes from the port budget as it reads on the whole block. Between
registers, the top's worst hold at the fast corner is +0.087 ns. In build B the reference
is clocked 0.21 ns after the call register (1.507 against 1.295 ns), and the same outputs
keep +0.025 ns. The later reference helps input hold, so the worst hold of build B's
views, an input (``scan_in[18]``, +0.050 ns), is not the worst one flat.

The reference also depends on what is loaded when the constraints are read. With the
parasitics read after the constraints the same path showed -0.048 ns. The script reads
the parasitics first, then the constraints, then the parasitics again for the loads that
the constraints set.

Reset bound in shift mode
-------------------------

The 16 setup misses of build A in shift at the slow corner (TNS -3.467 ns) are recovery
checks under the 7.0 ns bound on ``core_rst_n``::

    Startpoint: core_rst_n (input port)
    Endpoint: u_part1/u_coef.g_matrix[3].shadow[6]$_DFFE_PP0P_
              (recovery check against rising-edge clock core_clk)
         4    0.231    0.462    0.567    2.926 ^ rebuffer14652/Y (sg13g2_inv_4)
         1    0.021    0.152    0.260    3.543 ^ u_part1/_14801_/X (sg13g2_mux2_1)
                                         6.902   data arrival time
                                7.000    7.000   max_delay
                               -0.320    6.680   library recovery time
                                        -0.222   slack (VIOLATED)

In shift, ``test_mode`` bypasses the partition's reset synchronizer, so the raw pin
drives every partition flop. Timed by levels, the top's bound ends at the partition pin
(``u_part*/core_rst_n``) and the partition's own bound starts there, so each level had
7.0 ns for its half. Flat, those two exceptions cannot end a path (STA-3440, listed in
each report), and the single bound from the port covers the whole wire, about 3.3 ns up
to the partition's first buffer and 3.6 ns inside it. With the sign-off's max RC the miss
grows to -0.549 ns on 30 endpoints. In build B the same path has +0.493 ns (flow RC) and
+0.220 ns (sign-off RC).

Slack by region
---------------

Each report splits the slack into paths inside one partition, paths through its pins,
paths between top registers and paths at a port. With the sign-off's parasitics the
regions compare directly with the sign-off of each level:

============================  ========  ==========  ==========  ==========
region, sign-off RC           build     flat        alone       difference
============================  ========  ==========  ==========  ==========
partition inside, setup slow  A         +0.629      +0.629      0
partition inside, hold slow   A         +0.243      +0.222      +0.021
partition inside, hold fast   A         +0.073      +0.067      +0.006
partition inside, setup slow  B         +0.696      +0.696      0
partition inside, hold slow   B         +0.272      +0.251      +0.021
partition inside, hold fast   B         +0.080      +0.073      +0.007
top registers, setup slow     A         +0.337      +0.339      -0.002
top registers, hold fast      A         +0.051      +0.051      0
top registers, setup slow     B         +0.146      +0.147      -0.001
top registers, hold fast      B         +0.064      +0.064      0
============================  ========  ==========  ==========  ==========

"Alone" is the partition's own sign-off for its internal paths, and the top's own
sign-off for the top registers. The partition's alone figures exclude its port paths,
whose budgets the flat run replaces by the real links. Paths between top registers agree
with the views within 2 ps. We did not see the few picoseconds of hold that the sign-off
tool's closing notes say a block loses when timed flat. Inside every partition, flat hold
came out 6 to 21 ps better than the partition alone, and setup was equal. We did not
trace the cause. The links through the partition pins have at least +0.099 ns of
hold and +1.010 ns of setup in func mode, at both builds and with either parasitics.

Run time
--------

Each session took 4 to 7 s of wall time on 4 threads and up to 1.6 GB of memory. The
whole target took 22 to 31 s.

Fail on bad input
-----------------

Build B passes all four sessions, so we gave the make rule one bad input at a time
through its variables, with the other inputs of build B. Each run ended with make exit 2.

- Partition parasitics cut after 15 MB, inside a net. Every session failed::

      [ERROR STA-1670] .../ppc_partition_truncated.spef line 564150, syntax error at the end of the file.
      FLAT TIMING FAIL: reading the parasitics: STA-1670

- Partition parasitics cut at a net boundary (19,999 of 21,327 nets), which reads
  without an error. Every session failed::

      FLAT TIMING FAIL: u_part0/clkbuf_leaf_0__00265_/X drives 7 loads and has no parasitics

- The slow corner without the SRAM's Liberty. Both slow sessions failed at the link::

      FLAT TIMING FAIL: reading the netlists: [WARNING STA-0198] .../ppc_partition.v line
      119923: RM_IHPSG13_1P_256x64_c2_bm_bist is neither a module nor a library cell; ...

- Constraints with ``core_clk`` at 5.0 ns in place of 7.14 ns. func slow failed, and the
  other three sessions passed as before::

      setup: worst -1.697 ns, TNS -2835.442 ns, 4380 failing endpoints
      FLAT TIMING FAIL func slow

Not checked
-----------

- The typical corner. The specification sets setup at the slow corner and hold at the
  slow and fast corners.
- Corner parasitics by default. The flow writes one nominal extraction for each level, so
  the rule alone reads that for both corners. At build A it reads setup on top register
  paths 0.40 ns better than the sign-off's max RC (+0.735 against +0.337 ns). ``make
  signoff`` therefore gives it the parasitics that each level's sign-off extracts at each
  corner.
- Whether the top and the partition files come from the same build. The rule times what
  the final folders hold and starts no layout stage.
- Slew, capacitance, fanout, pulse width and clock skew of the flat design. Skew is
  measured by ``make top-clock-report``.
- The 51 spare flops of the top, whose clock pins are tied, and the 1,577 outputs of spare
  cells without parasitics. The script checks that none of those outputs has a load.
