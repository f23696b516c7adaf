Release 1.5 of the top
======================

Release 1.5 mends the register-port front end's handling of a core reset that falls
near a reg_clk edge, and lays the top out again on the partition of release 1.2, which
stays as released. Every figure below was measured on this machine from the commits
named, on the build of the working tree.

Fault
-----

Release 1.4 cleared the front end's synchronizers of the core's acknowledge and active
levels, both stages, as soon as ``core_rst_n`` fell (``u_bridge_reg.u_core_reset``). The
second stages feed ``take``, the next state of ``state`` and ``request``, the set of
``csr_ack`` and the load of ``csr_rdata`` and the held request registers, none of which
that reset clears. A core reset that fell within a few hundred picoseconds of a reg_clk
edge therefore reached those registers at different times through their own paths: some
took the old levels and some the cleared ones.

The mend (``58000cd``, ``10e8afc``, specification, Clocks and resets):

* ``core_rst_n`` clears only the first stages of the two synchronizers. The second
  stages (``ack_seen``, ``active_seen``) are cleared by ``reg_rst_n`` alone and change
  only on reg_clk edges, so every register that reads them takes the same levels.
* ``csr_ack`` is the one register that reads the core reset directly. It is set in WAIT
  when the acknowledge is seen and the core is not in reset, so no acknowledge is given
  at a reg_clk edge after the core entered reset. ``csr_rdata`` loads on the same term
  without the core reset, so the data that goes with an acknowledge is never split.
* The state follows ``csr_ack`` one edge later: WAIT goes to ACKED once ``csr_ack`` is
  up, and otherwise to RETRY once ``active_seen`` has fallen. A reset near the deciding
  edge can thus only choose between the two outcomes.

The first form of the mend also tested ``~csr_ack`` in the acknowledge term; the top
then synthesized to 20,003 cells, over its goal of 20,000. The term is redundant, since
setting ``csr_ack`` again is no change, and without it the top took 19,996.

The test
--------

``make frontend-sweep`` synthesizes the front end alone with the project's synthesis
script and the slow-corner cells (267 cells, 126 flops), and the timer writes the
SDF of its cells without wires (``scripts/frontend_sdf.tcl``). The simulator runs that
netlist with its delays around the core side in RTL: both core reset synchronizers,
``ppc_top_bridge_core`` and one register at 0x04 that resets to 1
(tests/frontend/). reg_clk has a 20 ns period with rising edges at 10 + 20k ns and
core_clk 7.14 ns. Each trial lies in a frame of 7,140 ns, a whole number of periods of
both clocks, and starts with both resets. A write of 0x55 to 0x05 leaves another address
and data in the held request (for a read, a write of the old value to 0x04 comes first).
The swept access raises ``csr_req`` at 951.0 ns. The front end takes it on the 990 ns
edge and, with no reset, acknowledges it on the 1,050 ns edge. ``core_rst_n`` falls at
950.00 to 1,090.00 ns in 10 ps steps (14,001 trials for a write and 14,001 for a read)
and stays low for 200 ns, so its rise sweeps the same stretch 200 ns later.

Each trial is judged against the interface specification (Resets):

* An acknowledge that rises at most 2.0 ns after the fall counts as before the reset.
  The core must then perform nothing more after the reset, a write must read back the
  reset value 1, and a read must return the old value.
* An acknowledge that rises later, while ``core_rst_n`` is low, fails.
* An acknowledge after the reset counts as held. The core must perform exactly one
  access after the reset, with the access's own direction, address and data, a write
  must read back its value, and a read must return the reset value.
* ``csr_ack`` must rise within 1,500 ns of the request, and fall after it, and the read
  back must be acknowledged.

``make frontend-sweep-old`` patches the current front end back to release 1.4's
(tests/frontend/release_1_4_front_end.patch, which gives the file of ``f3fc8d6``) and
passes only when the sweep fails there.

============================  ==================================  ==================================
front end                     write                               read
============================  ==================================  ==================================
release 1.4 (``f3fc8d6``)     FAIL: 4,154 before, 9,759 held,     FAIL: 4,154 before, 9,759 held,
                              88 hangs; 154 failing trials        88 hangs; 135 failing trials
after the mend (``10e8afc``)  PASS: 4,057 before, 9,944 held      PASS: 4,057 before, 9,944 held
============================  ==================================  ==================================

The failing windows of release 1.4 for the write. The read fails in the same windows but
the third, where only the data was mixed, and a read carries none:

=====================  ======  ==============================================================
fall of core_rst_n     trials  outcome
=====================  ======  ==============================================================
988.34 to 988.36 ns    3       hang: ``csr_ack`` never rose
988.37 to 988.48 ns    12      held, performed as a write to 0x05 with mixed data (0950f65a)
988.49 to 988.67 ns    19      held, performed with mixed data (1950f65a for 19d0f6da)
1,008.47 to 1,008.84   38      hang: ``csr_ack`` never rose
1,028.47 to 1,028.84   38      hang: ``csr_ack`` never rose
1,048.38 to 1,048.72   35      acknowledged with the reset and performed again after it
1,048.73 to 1,048.81   9       hang: ``csr_ack`` did not fall after the request
=====================  ======  ==============================================================

After the mend 82 trials of each kind were acknowledged with the reset, at most 0.82 ns
after it fell, and were undone by it; every other trial before 1,049.2 ns was held and
performed once after the reset. The simulator reported timing checks in the trials
(setup and hold at the synchronizers' stages and ``csr_ack``, recovery at the core reset
synchronizer); each such flop took the old or the new value, as the run intends.

The locked bench's reset sweep (``+reset_sweep=all``) passes on the mended RTL with the
same counts as on release 1.4's: reg 214 accesses (134 acknowledged before the reset, 80
never), core 228 (148 before, 80 after the reset, 0 never), both 214 (134 before, 80
never). The bench applies its resets clear of the clock edges, so it cannot tell the two
front ends apart.

Not covered: the sweep moves ``core_rst_n`` alone, at one phase of core_clk, with the
core side in RTL without delays and the front end's netlist from its own synthesis
without wires. Metastability is taken as the old or the new value of each flop.

The same pattern elsewhere
--------------------------

Every RTL file was read for an asynchronous reset that reaches, through logic, registers
that it does not clear while they keep running, where their value could matter after the
reset. None was found outside the front end:

* ``u_bridge_core.read_data`` loads on ``access``, which a core reset takes low at once.
  It can load mixed data only on an access that is not acknowledged, which the front end
  holds and performs again, reloading it.
* The SRAM pins of each partition come from registers that its reset clears. A reset
  during a write can spoil that word, but after a core reset both banks count as empty
  and every processed record is loaded again before use (interface specification,
  Resets).
* The solver's working registers, the estimator's products and the registers behind
  clock gates that open at reset are written before they are read after every reset.
* ``reg_rst_n`` clears ``state`` and ``request_in`` of the front end at nearly the same
  time, so ``take`` can pulse for a moment and reload the held request. In WAIT and
  RETRY the requester holds its inputs, so the reload gives the same values; in ACKED
  the core has already taken them. No sweep of ``reg_rst_n`` with cell delays was run.

Top layout
----------

The top was laid out from the floorplan to the filled GDS on the build of the working
tree at ``10e8afc`` (19,992 synthesized standard cells and 6,839 flops; the synthesis
report counts the four partition instances too, 19,996), on the views of the 1.2
partition and with no flow setting changed. The die, spine, grid and pins' stretches are
those of release 1.3; the pins lie elsewhere within their stretches. It took 5 min 21 s
at eight threads and signed off (SIGNOFF PASS after the partition's run, section
Sign-off), but ``make flat-timing`` failed at the fast corner:

=======================  ==========  =============================================
flat, func, fast         hold (ns)   at
=======================  ==========  =============================================
first layout             -0.005      ``call_data[19]``; -0.001 at ``call_data[26]``
                                     and ``call_data[0]``
release 1.4              +0.024      ``call_data[8]``
second layout            +0.083      inside a partition; outputs +0.107 at least
                                     (``call_data[16]``), ports +0.098
                                     (``csr_wdata[26]``)
=======================  ==========  =============================================

The signoff command's helper takes each port budget's reference at the register nearest
the mean clock arrival of the loaded design. The top's sign-off loads the partitions as
views and picks a top register (``u_link3.part_load_data[3]``); flat timing loads their
netlists, whose 13,852 clock pins move the mean, and picks a partition register
(``u_part2/u_banks.capture0[88]``). At the fast corner its late arrival is 1.580 ns
against 1.505 ns, so every core_clk output meets hold 0.075 ns later in flat timing than
in the sign-off, which read +0.098 ns for the whole top. The new top's own registers sit
earlier against the partitions than in 1.4 (3.169 to 3.394 ns at the slow corner in the
first layout, 3.314 to 3.526 ns in 1.4), which used up the 0.024 ns that 1.4 had.

The layout's ECO stage now repairs the core_clk outputs against 0.1 ns more hold than
their budgets give (``0091a0c``, flow/top/eco.tcl, section Output hold); the later stages
read the constraints as they are. The top was laid out again from the floorplan with
that alone changed (5 min 57 s): the stages up to detailed routing gave the same figures,
and the ECO stage made 1,015 cells new or resized against 850 and routed 1,812 nets
again. Filled GDS ``2ff6a075...``.

Worst slack in ns, functional mode, as in the record of release 1.4:

=================================  ==========  =========  ==========  =========  =======
stage                              setup slow  hold slow  setup fast  hold fast  TNS
=================================  ==========  =========  ==========  =========  =======
global placement                   n/m         n/m        n/m         n/m        -12.57
clock tree                         -1.68       +0.01      n/m         n/m        -20.62
repair                             +0.431      +0.193     +2.332      +0.058     0
global route                       +0.520      +0.273     +2.504      +0.080     0
detailed route                     +0.361      +0.177     +2.570      +0.030     0
routed ECO, before its repair      +0.123      n/m        n/m         +0.013     n/m
final                              +0.356      +0.299     +2.485      +0.104     0
=================================  ==========  =========  ==========  =========  =======

n/m: not reported by that stage. Global routing left 182 tracks over the derated
capacity on 176 gcell edges, all with physical tracks free. Detailed routing and the
ECO left one marker, a ring of wire on ``port_buffer_scan_out_13_net``, which the flow
counts apart as neither open nor short; the final DRC report is empty.

Sign-off
--------

* Top, first layout (``signoff run signoff/nazca_ppc.toml -j 6 --record``): 29 checks
  passed and ``levels`` failed ("build/signoff/ppc_partition_eco/report.json says PASS,
  but changed since: rtl/ppc_top_bridge_reg.v"), since the partition's bench is the
  top's RTL.
* Partition (``signoff run signoff/ppc_partition_eco.toml -j 6 --record``, sources of
  ``4472aee``): ``SIGNOFF PASS ppc_partition_eco: 30 passed``, 15 min 7 s, every figure
  as in release 1.4 (setup +0.530 ns, hold +0.074 ns, 26.211 mW).
* Top, first layout again: ``SIGNOFF PASS nazca_ppc: 30 passed``, setup +0.190 ns,
  hold +0.098 ns, 143.27 mW.
* Top, second layout (``-j 8 --record``, sources of ``0091a0c``): ``SIGNOFF PASS
  nazca_ppc: 30 passed; not applicable: frozen, rebuilt, faults, record``. Setup +0.190
  ns (func, slow) and +0.691 ns (shift, slow), hold +0.098 ns (fast), 143.32 mW and
  0.506% IR drop at the workload, goals 5 of 5 (19,992 synthesized cells of at most
  20,000). The crossing check passed with 5 items. The mutants were 26 of 30 and 16 of
  20 with the same survivors, coverage 98.95% of lines and 97.70% of branches
  (runs/signoff_nazca_ppc.txt).

Own checks
----------

On the build of the second layout, each on its own: ``make flat-timing`` (func +0.190
ns setup, +0.083 ns hold; shift +0.692 ns, +0.083 ns; reset pins recovery +5.015 and
+6.183 ns, removal +1.278 and +0.449 ns, slow and fast), ``ir-total`` (0.687% at 1.25
times the workload power), ``top-clock-report`` (insertion 3.608 ns, skew 0.721 ns),
``scan-shift`` (27 chains, 1,362 shift cycles), ``check-final`` (top decap 5.43%, spares
1.32% with the farthest flop 143.70 um from an unused spare, pin buffers within 20.97
um, longest routed pin wire 22.98 um), ``power-sources``, ``partition-xor`` (0 of 56
layers). On the sources of ``4472aee``, whose netlists the layout took: ``eco-xor``,
``equiv-units`` (both synthesized levels and the routed partition proved equal to the
RTL), ``eco-equiv-old``, ``eco-bench-old-check`` (135 call errors on the 1.1 RTL),
``store-depths`` (4 of 4), ``partition-view-check`` and ``strict-antenna-fault``. On the
filled GDS of both levels (``2ff6a075...``, ``da5880d9...``): ``strict-antenna``, 0
markers in 31 rules. The merged top's DRC and LVS are in the record "Merged top: the
kit's full deck and LVS", section Release 1.5.

Views and the clean clone
-------------------------

The hand-off views were written and read back in a clean clone of ``9179b94``, whose
``make signoff`` rebuilt both GDS files with the working tree's digests and whose
release runs passed at both levels (record "make signoff from a clean clone", section
Release 1.5).

CI
--

``make ci`` passed on clones of ``bed7235`` (14 min 8 s) and ``645ec50`` (13 min 34 s)
beside the other runs, with
``make frontend-sweep``, ``make frontend-sweep-old``, the four-state check, the W
variants and the late-reset variant among its runs. Its first form ran ``patch`` from
the machine, and CI now installs it where it is missing.
