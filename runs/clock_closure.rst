Clock skew, port throat and reset bound
=======================================

The first full pass ended with the flat core_clk skew at 0.839 ns against 0.8 ns. These
runs brought it to 0.627 ns and, on the way, mended three faults that the new own checks
found: an empty port throat in the partition, stale partition views at the top, and a
reset bound that held level by level but not end to end.

SRAM clock leads
----------------

The plan clocks each SRAM 0.5 to 0.6 ns ahead of the flops at its pin edge. The
partition's clock-tree stage set the leads on placement estimates (0.58 to 0.59 ns), but
the extracted layout had them at 0.65 to 0.69 ns::

    LEAD ext u_banks.u_bank0_hi.u_macro slow flops=64 mean=1.290 sram=0.608 lead=0.682
    LEAD ext u_banks.u_bank1_lo.u_macro slow flops=63 mean=1.352 sram=0.702 lead=0.650

The estimates put the long SRAM branches late, so the SRAM clocks came out early and
opened the partition's own window (earliest SRAM pin to latest flop) to 0.827 ns. The fix
has three parts:

- the global-route stage trims each lead to 0.51 to 0.56 ns after its repairs, first by
  sizing the last stage ahead of the SRAM pin and then by adding one, each size tried on
  rerouted nets;
- a new stage after detailed routing (``flow/partition/sram_clock_eco.tcl``) sizes the
  last stage again on extracted wires where a lead is outside 0.52 to 0.58 ns, and
  routes the changed nets again, because global routes put the bank 0 leads up to
  0.04 ns under their extracted values;
- the final stage fails outside 0.5 to 0.6 ns. It stopped the flow three times while the
  trim was written (0.459, 0.620 and 0.649 ns).

On the last build the new stage resized the bank 0 stages from ``sg13g2_buf_16`` to
``sg13g2_dlygate4sd1_1`` and left bank 1 alone::

    sram clock eco: u_bank0_hi leads by 0.615 ns, u_bank0_hi_clock_repeater2 to sg13g2_dlygate4sd1_1 for 0.530 ns
    sram clock eco: u_bank1_hi leads by 0.565 ns, kept
    sram clock eco: 2 cells resized, 0 markers, 0 wiring faults of which 0 are rings

Port throat
-----------

The final check (``make check-final``) found no cell in the partition's port throat. The
floorplan held the throat's density down with a partial blockage of 65%, but global
placement put only 151 small cells there and detailed placement none, so the port
registers stood up to 600 um from their pins (``u_in_rx.data_q[0]`` at (350, 559) um
against its pin at (801.6, 706.5) um). The blockage is gone. Both floorplan checks now
measure the band's density instead: 50.7% after global placement and 62.1% at the end,
against 65%. The throat registers also sit next to the clock pin, which narrowed the
partition's flop spread.

Stale views at the top
----------------------

The flat timing check found the top's fast and typical partition views older than its
slow view: only the slow view and the abstract were prerequisites of the top's stages,
so the repair, routing and the top's sign-off read fast and typical views of an earlier
partition. Every corner's view is now brought up to date ahead of the top's first stage.

Reset bound
-----------

With the throat filled, flat timing failed shift at the slow corner::

    setup: worst -0.162 ns, TNS -3.867 ns, 62 failing endpoints
    Startpoint: core_rst_n (input port)
    Endpoint: u_part1/u_coef.g_matrix[12].shadow[1]$_DFFE_PP0P_
         2    0.020    0.098    0.452    2.900 ^ u_part1/_14801_/X (sg13g2_mux2_2)
         8    0.047    0.301    0.407    6.853 ^ u_part1/load_slew2330/X (sg13g2_buf_1)

Each level had met its own 7.0 ns, but the raw reset needs 7.0 ns from the block's port
to every flop, and no partition stage had timed the shift path: behind the bypass it ran
through 18 small buffers in series. The bound is now split 3.0 ns to the partition pins
and 4.0 ns inside, and the partition repairs shift setup after its functional repairs,
sizing up and buffering only, as the top's repair stage does.

Top clock trim
--------------

The top's routing stage resizes the last delay cell of each partition branch after
routing. On the rebuilt top the larger cells, being fixed, were left over their
neighbours and the router stopped with 2 shorts (``clock_pad_buffer13635 (sg13g2_buf_8)
overlaps clock_pad_buffer13634``). The resized cells are now freed for legalization and
fixed again after it, and the nets of every cell that moved are routed again.

Figures
-------

Slow corner unless stated; flow figures from the stages' own reports, flat figures from
``make top-clock-report`` and ``make flat-timing`` (flow parasitics).

================================  =============  ================  ================
figure                            first pass     after the trim    last build
                                  (f17f0ca)      (7d2ea6b)         (dd07dd9)
================================  =============  ================  ================
SRAM leads, extracted             0.65 to 0.69   0.534 to 0.581    0.525 to 0.565
partition clock window            0.827          0.727             0.62 (a)
flat skew (limit 0.8)             0.839 FAIL     0.740             0.627
flat insertion (limit 5.1)        3.810          3.636             3.674
partition setup, flow             +0.71          +0.75             +0.66
partition hold fast, flow         +0.07          +0.08             +0.08
throat band density               0% (no cell)   0%                62.1%
flat func setup / hold fast       n/r            +0.445 / +0.030   +0.371 / +0.073
flat shift setup                  n/r            +0.478            +1.608
top setup / hold fast, flow       +0.48 / +0.09  +0.44 / +0.05     +0.37 / +0.07
================================  =============  ================  ================

(a) 0.617 ns on the build before the reset change, measured alone; the flat report gives
each partition 0.619 ns on the last build.

Last sign-off attempts
----------------------

Both levels' whole runs were started on the build of ``dd07dd9`` together. The top's
run stopped its LVS with an error, because it takes the partition as clean only from a
finished partition run::

    ERROR lvs          10 of 11 items passed, 771 s
            error inside/ppc_partition: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

Both runs were stopped. A second partition run failed one item::

    FAIL  electrical   18 of 19 items passed, 492 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The shift repair had left the reset bypass mux on the port's net beside the buffer that
it added. The global-route stage now gives a port buffer to every input whose net
reaches any cell but a buffer (commit ``6c36707``). That buffered about 250 inputs,
port registers included, and the final check on the rebuilt partition then found the
port register band over its limit::

    FAIL  throat:density           1515 cells fill 65.0% of the port register band, at most 65%

On that build the other own checks pass: flat skew 0.634 ns and insertion 3.551 ns,
flat func setup +0.417 ns and hold +0.059 ns (fast), shift setup +1.662 ns, 21 of 21
chains shifted, SRAM leads 0.530 to 0.556 ns. Its partition run finished later and
failed drc alone, on the Activ density; runs/partition_density.rst gives that run and
the fixes of both faults.

Not checked here
----------------

- The partition's leads at the fast corner (0.19 to 0.24 ns) have no target; the plan
  states the lead at the slow corner.
- The trim's choice between sizes rests on the timing of a single corner and on
  extracted wires before the changed nets are routed again; the final stage's check is
  what holds the result.
