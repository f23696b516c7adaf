Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and seen to fail.

================================  ==========================================================  ==============================
check                             bad input                                                   result
================================  ==========================================================  ==============================
scripts/check_floorplan.tcl       placed partition DEF with u_bank0_lo turned from MX to R0   FAIL macros:..., exit 1
scripts/check_top_floorplan.tcl   placed top DEF with u_part2 turned from MX to R0            exit 1
flow stop checks (placement)      SDC naming a missing port; output delays deleted; one VDD   each stopped the stage
                                  pin disconnected; two SRAMs overlapped
make xcheck                       RTL copy whose call_valid register lost its reset value     call_valid unknown, exit 1
make w5-variant                   w5_smoke case run against the RTL at W = 4                  ID reads 50500004 for
                                                                                              50500005, BENCH FAIL
make scan-shift                   partition netlist with two chain links swapped, one scan    trace and simulation fail,
                                  input left open, a clock gate's test enable tied low, a     exit 1 (runs/scan_shift.rst)
                                  chain length one short, test_mode low
make flat-timing                  partition parasitics cut inside a net and at a net          every session failed, exit 2
                                  boundary; slow corner without the SRAM Liberty; core_clk    (runs/flat_timing.rst)
                                  at 5.0 ns
flow final stage, SRAM leads      trim by last-stage resizing alone: u_bank1_hi led by        the stage stopped
                                  0.459 ns, outside 0.5 to 0.6 ns
scripts/ir_total.py               report without ir_drop_pct; hand-made sum over 2%           exit 1 in both
tests/test_model.py               every hand-computed value replaced by a wrong one            each check fails
bench                             faults planted in a stand-in of the ports, and the real     every group of checks failed
                                  RTL's misses before they were fixed                         at least once
================================  ==========================================================  ==============================

The simulator exits 0 even when the bench prints BENCH FAIL, so the make rules that run
the bench judge the last line of its log, not its exit status. The w5-variant row above
was seen that way: exit status 0, last line BENCH FAIL.
