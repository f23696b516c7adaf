nazca-ppc specification
=======================

nazca-ppc is the phasing and prephasing corrector of a DNA base-call chip, built
in IHP SG13G2 at 140 MHz. Every core cycle it takes one cluster's four 12-bit
color intensities, corrects them for color crosstalk and for phasing, calls the
base with a 6-bit quality, and keeps a 128-bit history record per cluster that a
DMA neighbor drains to DRAM and reloads. The block is four identical hardened
partitions (``ppc_partition``, instances ``u_part0`` to ``u_part3``) around a
top-level spine (``nazca_ppc``). Ports and registers are in the interface
specification (doc/interface.rst in this repository's terms: *Interface*).

Parameter ``W`` is the number of past calls in the lag correction, 4 to 6. It is
a parameter of both levels, set to 4 from the first synthesis (Sizes), which is
the RTL's default.

Normal operation
----------------

Clusters arrive in batches of 1,024 in index order. A chemistry cycle is a
programmed number ``N`` of batches (2 to 64). Each cluster's index is 16 bits:

======== =======================================================
bits     meaning
======== =======================================================
[1:0]    partition (``u_part0`` .. ``u_part3``)
[9:2]    SRAM address inside the partition
[10]     bank (the batch's parity)
[15:10]  batch tag, counting on modulo 64 across chemistry cycles
======== =======================================================

The top keeps an *expected index*, a 16-bit counter that starts at 0 after
reset and steps by one for every slot it issues. The index is never reset at a
chemistry-cycle boundary, so the batch tag counts on modulo 64 across cycles.
Each slot goes to the partition that the expected index selects, so each
partition gets at most one slot every four core cycles.

Per slot the partition reads the cluster's record, computes, and writes the
record back. The call of a pass is for the *previous* chemistry cycle, because
the lead tap needs this cycle's intensities.

Number formats
--------------

All arithmetic is two's complement integer arithmetic. ``>>>`` is an
arithmetic (flooring) right shift, ``>>`` a logical one on a non-negative value.
``sat_n(v)`` clamps ``v`` to the signed range of ``n`` bits.

============== ======== ======================================================
quantity       format   meaning
============== ======== ======================================================
raw[c]         u12      intensity of channel c (0 = A, 1 = C, 2 = G, 3 = T)
M[r][c]        s10      crosstalk coefficient, 256 is 1.0
lag[k]         u10      phasing row, k = 1..W, 1024 is 1.0
lead           u10      prephasing coefficient, 1024 is 1.0
s[c]           s16      crosstalk-corrected intensity
x[c]           s16      phasing-corrected intensity
b[k], a[k]     u2, u8   base and intensity of the call k cycles back
============== ======== ======================================================

History record
--------------

A record is 128 bits, stored as two 64-bit words at one address: the low word
(bits [63:0]) in SRAM ``lo`` and the high word in SRAM ``hi`` of the bank.

================================ ==================================================
bits                             field
================================ ==================================================
[11:0], [23:12], ... [47:36]     ``raw_prev``: raw intensities of the last pass,
                                 channels 0 to 3
[48+10(k-1)+1 : 48+10(k-1)]      ``b[k]``, base of call k (k = 1 is the newest)
[48+10(k-1)+9 : 48+10(k-1)+2]    ``a[k]``, intensity of call k
[125 : 48+10W]                   reserved, written as zero
[126]                            ``missing``: ``raw_prev`` stands for a cycle in
                                 which the cluster was missing
[127]                            ``valid``: ``raw_prev`` holds a pass's intensities
================================ ==================================================

Fields beyond call W of a loaded record are ignored, and every write-back
writes the reserved bits as zero. A record of all zeros is a new cluster.

Datapath of one slot
--------------------

A slot is *normal* (intensities from the intensity port) or *blank* (issued by
the top for a missing cluster or in the closing pass). A blank slot uses raw
intensities of zero and the lead term off. Let ``raw_now`` be the slot's
intensities and ``raw_prev``, ``b[k]``, ``a[k]``, ``valid`` and ``missing``
the fields of the record read.

Crosstalk, for both vectors (``v`` = ``raw_now`` gives ``s_now``, ``v`` =
``raw_prev`` gives ``s_prev``)::

    s[r] = (M[r][0]*v[0] + M[r][1]*v[1] + M[r][2]*v[2] + M[r][3]*v[3] + 128) >>> 8

The sum fits 24 bits and the result fits s16 without clamping.

Phasing, for each channel ``c``::

    lag_sum[c]  = sum over k = 1..W with b[k] == c of lag[k] * a[k]
    lag_corr[c] = (lag_sum[c] + 32) >> 6
    lead_corr[c] = (lead_eff * s_now[c] + 512) >>> 10
    x[c] = sat16(s_prev[c] - lag_corr[c] - lead_corr[c])

``lead_eff`` is ``lead`` in a normal slot and 0 in a blank one. A call with
``a[k]`` of zero contributes nothing, so a new record needs no special case.

Base call. ``b0`` is the channel with the largest ``x``; on a tie the lowest
channel wins. ``x1 = x[b0]`` and ``x2`` is the largest ``x`` of the other
three channels. From release 1.2 the call is::

    a0 = 0 if x1 <= 0 else min(255, x1 >> 4)
    if missing:      q = 0
    elif a0 == 0:    q = 0
    elif x2 <= 0:    q = 63
    else:            q = min(63, floor(16 * (x1 - x2) / x2))

``a0 == 0`` holds exactly when ``x1 < 16``. Up to release 1.1 the second rule was
``x1 <= 0``, so only calls with 0 < ``x1`` < 16 differ (Release 1.2).

Call emission. A call is emitted if and only if ``valid`` is set; it is the call
for the chemistry cycle of ``raw_prev``. The call word is ``{index[15:0],
b0[1:0], q[5:0], a0[7:0]}``. The first pass over a cluster therefore emits no
call.

Record update::

    raw_prev <= raw_now            (zero for a blank slot)
    if valid: b[k+1], a[k+1] <= b[k], a[k] for k = 1..W-1;  b[1], a[1] <= b0, a0
    valid    <= 1
    missing  <= 1 for a blank slot, 0 for a normal one

Estimator sample. A sample is taken from a normal slot when ``valid`` is set,
``missing`` is clear and ``b[1] != b0``. It uses channel ``c = b[1]``, where
the newest past call left light, and three 12-bit two's complement terms::

    x_lag  = a[1] << 3
    x_lead = sat12(s_now[c] >>> 3)
    y      = sat12(x[c] >>> 3)

Index errors, blank slots and the closing pass
----------------------------------------------

For each cluster at the intensity port the top takes ``d``, the difference
``index - expected`` modulo 2^16, read as a signed 16-bit number:

* ``d < 0`` (an old index or a repeat): the cluster is accepted and dropped.
  STATUS.index_dropped is set and DROP_COUNT counts it.
* ``d = 0``: a normal slot is issued.
* ``d > 0`` (a gap, also a new batch tag before a batch is complete): the top
  first issues ``d`` blank slots, one per cycle as records allow, for the
  missing indices, then the normal slot. STATUS.index_gap is set and
  SKIP_COUNT counts the blank slots.

A blank slot for a missing cluster calls the previous cycle from ``raw_prev``
with the lead off, so that cycle's call is not lost, and marks the record
``missing``. The next pass then calls the missing cycle with quality 0 and
takes no estimator sample.

The closing pass (COMMAND.close) issues blank slots for the ``N`` x 1,024
indices from the expected index on, so that the last chemistry cycle of a run
is called, with the lead off and no estimator sample. It then flushes. A flush
(COMMAND.flush, or the end of the closing pass) starts the drain of the bank of
the last issued slot. From a close or flush command until the next core reset
the intensity port accepts nothing. Software gives close or flush once, after
the last cluster. If the stream's last clusters are missing, the expected index
lies inside a batch. The closing pass then starts from it, and the flush drains
the whole bank of the last issued slot, whose records that were never issued
come back as the bank holds them (as the DMA loaded them, once it has). The
closing pass takes ``N`` from CYCLE_BATCHES when the command is taken. Its
slots count toward chemistry cycles like any others, so a close on a cycle
boundary starts a cycle of its own, and a close inside a cycle runs on through
that cycle's boundary.

Chemistry cycles
----------------

The top counts issued slots. A chemistry cycle starts with the first slot after
reset and then every ``N`` x 1,024 slots, where ``N`` is CYCLE_BATCHES clamped
to 2..64 and sampled when the cycle's first slot is issued. Every slot carries
the parity of its chemistry cycle.

Coefficients
------------

The top holds the master crosstalk matrix, row and lead (registers XTALK, ROW,
LEAD). Each partition holds a shadow and a working copy. Reset loads the
identity matrix (256 on the diagonal, 0 elsewhere), a row of zeros and a lead
of zero into every copy.

COMMAND.apply, or an accepted estimator result, starts a broadcast: the top
sends the whole master set (16 + W + 1 coefficients, one per cycle) over the
coefficient bus to all shadows. When the broadcast is complete the set is
*pending*. The first slot that each partition receives in a chemistry cycle
carries the commit flag if a set is pending at the moment the cycle's first slot
is issued. The partition copies its shadow crosstalk matrix into the working
matrix when that slot reaches the crosstalk stage, and the shadow row and lead
when it reaches the phasing stage, so every slot of a chemistry cycle uses one
set. The pending flag then clears. The coefficient bus is idle from the issue
of a commit-flagged slot until 32 cycles after it.

A write to any XTALK, ROW or LEAD register while an apply is broadcasting or
pending cancels it (STATUS.apply_cancelled), so a half-written set is never
committed. Software must then write COMMAND.apply again. The same holds for a
set that came from an estimator result. A write to a ROW entry past W is
ignored and cancels nothing, and an apply while a set is pending broadcasts the
masters again. An apply that waits for the idle bus after a commit counts as
broadcasting, for STATUS.apply_pending and for a cancelling write. The set
committed is therefore always a whole set from one apply.

Estimator
---------

Each sample gives five products, each a 24-bit signed value::

    ll = x_lag*x_lag   lq = x_lag*x_lead   qq = x_lead*x_lead
    ly = x_lag*y       qy = x_lead*y

which are summed into five 40-bit signed accumulators, each a one-cycle adder
loop. At most 64 x 1,024 = 2^16 samples fall in a chemistry cycle, and each
product is at most 2^22 in magnitude, so no sum can exceed 2^38. An overflow flag
per accumulator, registered after the loop, records a signed overflow all the
same.

A sample's ``x_lag`` is ``a[1] << 3`` with ``a[1]`` an unsigned 8-bit intensity
(Datapath of one slot), so the estimator holds only ``a[1]``, and its products have no
logic for the constant bits. A simulation-only check reports a sample whose ``x_lag``
has a set bit outside ``a[1]``.

The sums of a chemistry cycle are copied to a second set and cleared when the
first sample of the next cycle arrives, or 32 cycles after that cycle's first
slot is issued if no sample of it has arrived by then. The accumulation goes on
with no bubble.

When CONTROL.est_enable is set, each copied set is solved while the next cycle
streams, by Cramer's rule with sequential multipliers and a sequential divider::

    det = Sll*Sqq - Slq*Slq
    n_p = Sly*Sqq - Slq*Sqy
    n_q = Sll*Sqy - Slq*Sly

The result is rejected, the master row and lead are kept and a STATUS bit is set
in each of these cases, checked in this order:

* any of the five sums overflowed: est_overflow;
* ``det == 0`` or ``det >> 40 < DET_THRESHOLD``: est_singular;
* ``n_p < 0``, ``n_q < 0``, ``n_p >= det`` or ``n_q >= det``, or a rate above
  RATE_MAX: est_range.

A solve compares with DET_THRESHOLD and RATE_MAX as it reaches each check, so a
write during a solve may or may not apply to it.

Otherwise ``p = floor(n_p * 1024 / det)`` and ``q = floor(n_q * 1024 / det)``
(both u10), and the row advances from the master row::

    row[0] = 1024
    lag'[k] = min(1023, ((1024 - p) * lag[k] + p * lag[k-1] + 512) >> 10)   k = 1..W
    lead'   = q

The solve reads lag[k-1] and lag[k] as it advances entry k, entry after entry
in its last cycles, so a ROW write during a solve can be the base of its later
entries only.

The new row and lead are written into the masters, EST_RESULT records ``p``
and ``q``, and a broadcast starts, so the masters change during cycle t + 1.
CONTROL.est_enable is sampled when the sums are copied: if it is clear they are
discarded, and a solve already started finishes and writes its result. The
estimate from chemistry cycle t therefore sets the row used in cycle t + 2. The solve takes fewer than 400
cycles, far less than the shortest chemistry cycle (2,048 slots).

Memories and bank hand-off
--------------------------

Each partition has two banks of two ``ppc_sram_256x64`` (low and high word).
Bank 0 holds even batches and bank 1 odd ones. Every bank runs a fixed
four-cycle slot wheel, the same phase in both banks: record read, write-back,
drain read, reload write. A slot is used whatever the bank's role, so the drain
and reload of one bank can go on while that bank processes again.

* The DMA loads records in index order, one stream over all batches: batch 0
  into bank 0, batch 1 into bank 1, batch 2 into bank 0 and so on. The top
  routes record ``j`` of a batch to partition ``j[1:0]``, address ``j[9:2]``.
* Both banks are empty after reset, so the first two batches load at once. A
  record of a later batch loads only after the same address of that bank has
  been drained.
* The top issues the slot of index ``i`` only once record ``i`` has been written
  into its bank. A late record therefore holds ``in_ready`` and never delays a
  call.
* When the first slot of a batch is issued, the top tells every partition to
  drain the bank of the previous batch. A partition starts that drain once no
  slot of that bank is left in its pipeline, then reads addresses 0 to 255 in
  order. The top merges the four partitions' drains in index order to the drain
  port, one record a cycle.

At full rate the DMA moves one record a cycle each way, so the load and drain
ports have no idle cycles in steady state. A DMA stall costs intake cycles and
nothing else.

Links between the top and a partition
-------------------------------------

Every link is registered at both ends. ``in``, ``load`` and ``drain`` carry
valid/ready, and the receiver holds a skid FIFO behind its pin register and
registers its ready. ``call`` and ``est`` have no ready: the partition produces
exactly one call result per slot (with an emit flag), and the top issues a slot to
a partition only while it holds a call credit for that partition. ``coef`` and
``bank`` are valid-only commands.

The wheels of all four partitions leave reset together and run in the same phase, so
the slots issued to the four partitions in consecutive cycles are read in one cycle.
Call results, samples and drain records therefore reach the top together, four in one
cycle every four cycles. The merges spread each wave over four cycles. The call and
drain merges take one merge stage a cycle in index order, and the estimator takes one
held sample a cycle, those of the chemistry cycle being summed first. The call merge
takes the results round-robin in slot order and sends the emitted calls to the call
port.

The stores are sized for their worst case, as derived below:

=============================  =========  ================================================
store                          level      size
=============================  =========  ================================================
``in`` and ``load`` FIFOs      partition  6 entries, ready while fewer than 2
``drain`` receive FIFO         top        3 records, ready while fewer than 2
                                          (``READY_BELOW``), and the merge stage
call credits                   top        5 a partition (``CREDITS``)
call receive FIFO              top        5 results, and the merge stage
sample hold                    top        1 sample a partition, in the link
=============================  =========  ================================================

In the partition's FIFOs the four entries above the ready threshold cover the round
trip of ready and data through the registers at both ends. Every receive FIFO of the
top has a simulation-only check that reports a push into a full FIFO, and every link
one that reports a sample arriving while the held one waits, so every bench run checks
these sizes. ``make store-depths`` shows that each size is needed: with the store one
smaller, a named bench run fails.

Drain FIFO. The FIFO's count is a register. Its room (fewer than ``READY_BELOW``
records) passes the top's link register and the partition's ready register, and the
partition's drain sender decides a send in cycle d from the ready it registered. The
record is pushed into the FIFO in d + 2, after the partition's output register and the
top's link register. Room therefore drops in cycle X only after a push in X - 1,
decided in X - 3, and the pushes of X to X + 3 come from decisions that still saw
room. Drain reads are issued once a wheel turn and land three cycles later, and a held
record leaves as soon as ready is seen, so sends are at least three cycles apart. Of
the decisions in X - 2 to X + 1 only one can be a send, and the FIFO holds at most
``READY_BELOW`` + 1 records. At full rate each FIFO gets one record a wheel turn, and
the merge stage takes the next head three cycles after the merge took the stage (the
stage frees itself through a register), so a FIFO holds one record at most. At
``READY_BELOW`` = 1 the room would drop at every wheel turn and the drain would fall
below one record a cycle. ``READY_BELOW`` is therefore 2 and the FIFO holds 3 records.

Merge stage. The stage is the last entry of each partition's drain and call queue.
Forwarding pops the FIFO and loads the stage in the same cycle, so the stage holds no
copy of a FIFO word. It is kept because without it the merge select and the credits
cross the spine twice in one cycle.

Call credits and FIFO. A slot issue spends a credit, and the credit returns when the
result leaves the FIFO for its merge stage. At full rate with every sink ready, that
is 16 to 19 cycles after the issue: 15 to 18 cycles to the push (0 to 3 of them waiting
for the bank's read slot) and one in the FIFO. Issues to one partition are four cycles
apart, so at an issue the results of the four issues before it can still be out, and
the credits are floor(19 / 4) + 1 = 5. Every result in the FIFO or on its way holds a
credit, so the FIFO holds at most 5, which it reaches after a long call-sink stall.

Sample hold. The four samples of a wave are taken in four cycles, so the last one waits
three cycles and leaves before the next wave arrives. One held sample a link is enough,
and it stays.

Latency
-------

From the intake handshake at the block port to ``call_valid`` at the block port
a call takes at most 24 core cycles when ``call_ready`` is held high. An index
gap is the one exception: the top learns of it only after the cluster that
reveals it has been taken, so that cluster, and the one taken in the next
cycle, wait behind the ``d`` blank slots. They are late by ``d`` cycles when the
DMA keeps up, and by longer when the blank slots also wait for records.
The budget, in core cycles:

=================================================== ======= =======
stage                                               level   cycles
=================================================== ======= =======
intake port register (west end of the spine)        top     1
spine pipeline register                             top     1
partition input register and receive FIFO           part.   2
wait for the bank's read slot                       part.   0 to 3
SRAM read (address registered in the macro)         part.   1
read-data capture flops at the SRAM pin edge        part.   1
crosstalk multiply and sum                          part.   2
lag and lead subtraction                            part.   2
brightest and second brightest                      part.   1
quality                                             part.   3
partition output register                           part.   1
spine receive, FIFO, east stage, merge              top     4
call output register (east end)                     top     1
total                                                       20 to 23
=================================================== ======= =======

Inside the partition the split differs from the table, because eight multipliers
serve both vectors over the four cycles of a slot: the products of ``raw_now`` start in
the cycle after the read, the two vectors' sums overlap the lag terms, ``x`` is ready
six cycles after the read, the brightest channel a cycle later, and the radix-4
quality divider takes three more. The write-back lands nine cycles after the read, in
the bank's write-back phase, and the call leaves the partition eleven cycles after the
read, as the table's partition rows add up to.

The 1 to 4 spare cycles are the only slack for later retiming. The east stage
holds each partition's result next to the merge, so the merge select never
crosses the spine.

Throughput
----------

With the DMA and call sink always ready the block takes one cluster per core
cycle, whatever W, across batch and chemistry-cycle boundaries. A closing pass,
a flush, a gap and a late record cost intake cycles.

The call credits keep this rate while ``call_ready`` has stayed high since intake last
paused. A call-sink stall of S cycles leaves S results queued, and the merge takes one
a cycle, the rate at which they arrive, so intake then waits for credits until it
pauses, whatever the number of credits. The rate is measured on the workload run with
the DMA and call sink always ready.

Clocks and resets
-----------------

``core_clk`` (140 MHz) clocks everything but the register-port front end, which
runs on ``reg_clk`` (50 MHz, asynchronous). Both resets are active low,
asserted asynchronously and released through a two-flop synchronizer in their
own domain (``ppc_reset_sync``). The output of the top's ``core_rst_n``
synchronizer (``u_core_reset``) is the partitions' reset pin, a core_clk path
timed with the recovery and removal checks of the partition's views, so the
four partitions' own synchronizers release on one edge. The top's core logic
waits the same two edges behind a second pair of flops (``u_core_release``), so
the top and the partitions leave reset together, four core_clk edges after
``core_rst_n`` rises. The register-port front end synchronizes ``core_rst_n`` on
``reg_clk`` too (``u_bridge_reg.u_core_reset``). As the core enters reset, that
synchronizer's output clears the first stages of the front end's synchronizers
of the core's acknowledge and active levels, and it gates the set of
``csr_ack``, the one register that decides between acknowledging an access and
holding it. No acknowledge is therefore given at a reg_clk edge after the core
entered reset. Every other register of the front end sees the core reset only
through the synchronizers' second stages, which change on reg_clk edges, and
the front end's state follows ``csr_ack`` one edge later. A core reset at any
point of an access thus leaves the access either acknowledged, at the latest
with the reset, and undone by it, or held and performed once after it. In test
mode the synchronizers are bypassed by the raw reset pins. The register port is the only clock crossing. What each reset does alone,
and each reset's minimum length, are stated in the interface specification.

Clock gates (``ppc_clock_gate``, test enable from ``scan_en``) gate the
estimator solver, the coefficient and configuration registers, the receive FIFO
entries and the per-slot pipeline registers of the partitions, which load only
once every four cycles. Every gated group has at least 18 flops.

Sizes
-----

W was set from the first synthesis, at the value whose partition cell count came
nearest the planned 16,000: 16,285 cells at W = 4, 17,210 at W = 5 and 17,791 at
W = 6 (the four SRAMs counted). W is therefore 4. The top's own logic came to about
22,000 to 23,600 cells against a planned 12,000, because the receive FIFOs, links and
estimator that this specification requires hold about 8,150 flops. The planned top size
is corrected to 24,000 cells, the locked ceiling.

In release 1.3 the top's stores are sized from their worst case (Links between the top
and a partition), and the estimator holds only ``a[1]`` of ``x_lag`` (Estimator). The
top's synthesis then gives 19,963 standard cells, 6,835 flops and 456,836 um2, against
23,498 cells, 8,803 flops and 573,427 um2 in release 1.2. Its report counts the four
partitions as cells as well (19,967 and 23,502). The planned size of 24,000 cells
stays. By unit, from a synthesis that keeps every module and still optimizes across
their borders (``make top-breakdown``, which gives 37 and 32 cells more than the flat
one):

===================================  ==========================  =========  =========  =========  =========
instance                             unit                        cells 1.2  cells 1.3  flops 1.2  flops 1.3
===================================  ==========================  =========  =========  =========  =========
``u_drain``                          drain merge                     7,206      4,793      3,792      2,248
``u_estimator``                      estimator sums                  4,300      3,814        593        589
``u_solver``                         rate solve and row advance      3,398      3,437        373        373
``u_call``                           call merge and credits          2,664      1,989      1,324        920
``u_link0`` to ``u_link3``           spine link registers            1,733      1,719      1,712      1,696
``u_coef``                           coefficient masters               860        852        223        223
``u_load``                           history load sequencer            766        760        300        300
``u_intake``                         intake and slot issue             609        607        180        180
``u_regs``                           core-domain registers             534        578        141        141
``u_bridge_core``, ``u_bridge_reg``  register-port bridge              754        752        161        161
``u_core_reset``, ``u_reg_reset``    reset synchronizers                 4          4          4          4
top level                            glue logic                        702        695          0          0
total                                                               23,530     20,000      8,803      6,835
===================================  ==========================  =========  =========  =========  =========

The drain FIFOs went from 6 to 3 records of 128 bits, and the call FIFOs from 8 to 5
results of 33 bits with 5 credits in place of 8. That removes 1,536 and 396 storage
flops with their entry clock gates and read multiplexers. The estimator's products lost
486 cells of logic for the constant bits of ``x_lag``, and each link drops the four
sample bits that are always zero.

Release 1.4 adds the second pair of core reset flops (``u_core_release``) and the
register port's synchronizer of ``core_rst_n`` (Clocks and resets). The top's synthesis
then gives 19,986 standard cells, 6,839 flops and 456,879 um2 (19,990 cells in its
report). Release 1.5 changes only the front end's logic around the same flops, and the
top gives 19,992 standard cells, 6,839 flops and 456,888 um2 (19,996 cells in its
report).

Floorplan
---------

The partition's width is set by its SRAMs. Bank 1's two SRAMs (784.48 x 118.78 um
each) lie along the spine edge with the 400 um port throat between them, so the core
is 2 x 784.48 + 400 = 1,968.96 um wide. Bank 0's two SRAMs lie side by side along the
outer edge. The height follows from the 52% start utilization::

    height = (cell area with scan flops + 4 x 93,181 um2) / 0.52 / 1,968.96 um

With 341,047 um2 of cells at W = 4 this gives 699.30 um of core, rounded up to whole
3.78 um rows, and a partition of 1,978.56 x 706.86 um with its margins. The figures move
with every synthesis; the floorplan script derives them from the netlist.

Every SRAM's pins face the logic band between the two SRAM rows, because Metal5 is the
only signal layer over an SRAM and no SRAM may lie between the ports and the logic. All
partition pins sit in the throat on Metal2 and Metal4, in the pin order of
flow/partition/pin_order.tcl, with the port registers behind them at 65% local density
at most and the receive FIFOs in the band behind the throat. Read-data capture flops
sit at each SRAM's pin edge.

The top places the partitions 2 x 2: ``u_part0`` (southwest) and ``u_part1``
(southeast) in R0, ``u_part2`` and ``u_part3`` above them mirrored (MX), so every throat
faces the spine. The die is::

    width  = 60 + 1,978.56 + 60 + 1,978.56 + 60 = 4,137.12 um
    height = 2 x 706.86 + spine

with 60 um west and east margins for the supply and clock trunks and a 60 um channel
between the columns (the limit). The spine is sized from the top's own units, with every
flop at its scan size. The west, middle and east units span it, and the link units of a
south and a north partition share a column, so the spine holds the three spanning units
and twice the larger link unit of each column. Those cells may fill half of their
regions (``region_fill``) over 85% of the spine's length (``spine_use``)::

    spine = (west + middle + east + 2 max(link0, link2) + 2 max(link1, link3))
            / (0.50 x 0.85 x 4,137.12 um)

rounded up to whole rows of 3.78 um, and at least 300 um. The units of release 1.3 come
to 556,879 um2, which needs 316.72 um, so the spine is 84 rows, 317.52 um, and the die
4,137.12 x 1,731.24 um (7.1623e6 um2). Release 1.2's top needed 400.68 um and a die
1,814.40 um tall. The intake and load logic sit at the west end of the spine, the drain
and call merge at the east end, and the estimator, register file and bridge in the
middle. Pins: intensity and load on the west edge, drain and calls on the east, the
register port, reg_clk and reg_rst_n on the north, core_clk at the southwest corner,
core_rst_n west, test ports south. Top signals route up to TopMetal1 and stay outside
the partitions but at their pins: a partition's abstract covers every layer it uses, on
TopMetal1 up to its fill band (Fill). TopMetal2 carries power.

Pin buffers
-----------

Every signal pin of the top has a buffer beside it. An input pin drives one
``sg13g2_buf_4`` and nothing else, and every output pin is driven by one
``sg13g2_buf_4`` and nothing else: the streams, the register port, the scan and test
ports and both resets. The clock pins drive their tree's root buffer
(``sg13g2_buf_16``) instead, also beside the pin. The buffers are placed and fixed ahead
of global placement, no repair resizes or removes them, and nothing is inserted between
a pin and its buffer. The register port and test pins sit in the centre channel, which
has no rows beside the partitions, so the channel keeps eight rows at the north and
south die edges for their buffers. Those rows join the centre trunks through one via
stack a rail as narrow as a spine strap's, and the pins keep clear of those stacks.

The bounds follow from the neighbours' driver, which the constraints take as a
``sg13g2_buf_4``. Its delay at the slow corner grows by about 1.3 ps for each femtofarad
of load, so a pin of 10 fF adds at most 13 ps to a neighbour's path, against 3.2 to 9 ns
of port budget. An input's load is its buffer's input (3.5 fF at the slow corner) and
the stub of wire from the pin, which leaves the stub 6.5 fF, about 35 um of signal wire.

=========================================  ==========================================
bound                                      value
=========================================  ==========================================
input pin capacitance, slow corner         at most 10 fF (Liberty view)
pin to its buffer, centre to centre        at most 25 um, Manhattan
routed wire from a pin to its buffer       at most 40 um
input and output buffer                    ``sg13g2_buf_4``, fixed
clock pin                                  drives only its root ``sg13g2_buf_16``,
                                           within 25 um
=========================================  ==========================================

The floorplan check holds the cells, their placement status and the reach on the
placed top, and the final check holds them again with the routed wire on the final
layout. The read-back of the hand-off views holds each input's capacitance and the
antenna figures of every pin.

Clocking
--------

The core_clk tree runs from the southwest corner north in the west margin to the
spine, east along the spine to the centre, and in a balanced H to the four partition
clock pins at the centres of the throats, about 4 mm from the root. The partition's
tree starts at its pin. The top-side link registers of each partition hang on the H
leg that feeds that partition. The budget is 5.1 ns of insertion (3.0 ns top trunk,
1.6 ns partition tree, 0.5 ns margin) and 0.8 ns of skew over every flip-flop and SRAM
clock pin. The SRAM read path leaves about 1.1 ns after the SRAM's 5.2 ns clock to
output at the slow corner, and SRAM input hold is about 0.85 ns slow and 0.34 ns fast,
so each SRAM clock pin is clocked 0.5 to 0.6 ns ahead of the flops at its pin edge, and
delay cells fix the rest of the input hold. The SRAM clocks are fed from branches of
their own after the partition's tree is built. Their leads are trimmed on global routes
to 0.53 to 0.57 ns and must lie within 0.5 to 0.6 ns on the extracted layout, at the slow
corner, against the mean clock arrival at the SRAM's read-data capture flops.

Port budgets count from the mean clock arrival at the port registers, so the
neighbours must be timed to a clock of that latency (integration notes).

Power
-----

The IR-drop target is 2% per rail at 1.25 times the workload power (full-rate
streaming with a drain and reload running). Static drop scales with current, so the
levels share 1.6% at the workload power: 1.3% for the top (taps to partition pins and
top cells) and 0.3% for a partition (its pins to its cells). The partition grid is
Metal1 rails reaching TopMetal1 vertical straps, the partition's supply pins, with
Metal5 straps over the SRAMs crossing their Metal4 supply pins. Metal5 straps over the
logic were dropped, because the grid generator cannot join Metal1 rails to parallel
Metal5 straps. The top grid is TopMetal2 horizontal straps over the whole die, joined to
the partitions' TopMetal1 pins, with TopMetal1 trunks of 26 um per rail in the west
margin, the centre channel and the east margin, and TopMetal1 straps in the spine. The
TopMetal2 pairs are two 9 um straps 5 um apart (the kit's spacing for wide, long
TopMetal2, rule TM2.bR). Each partition keeps its TopMetal2 fill out of rows at
2.15 + 51.06k um from its outer edge (Fill), so the pairs are laid in two series at
51.06 um: the south series from 2.15 um above the south edge upwards, and the north
series from 2.15 um below the north edge downwards. As many pairs go in as leave at least
the 5 um spacing between the two series, and the south series takes the larger half::

    pairs = floor((die height - 2 x 2.15 - 2 x 23 - 5) / 51.06) + 2

The two series meet in the spine with one closing gap. On the 1,731.24 um die there are
34 pairs, 17 in each series, and the closing gap is 70.02 um from pair to pair (47.02 um
between the facing straps). Each series crosses its partitions at the rows of their own
coordinates in R0 and in MX alike, and with series of equal length the grid is symmetric
about the die's centre line. The spine's rows stop at the sides of the centre channel,
and none lies in it: their rails would join the channel trunks through via stacks at
every row, a wall on Metal2 to Metal5 across the way of the register port and test
buses down the channel.
VDD and VSS each enter from six TopMetal2 taps, three on the north edge and three on the
south, over the three trunks. At each edge one rail's strap is outermost (VDD on the
south, VSS on the north). The other rail's strap is cut there for the tap and 5 um on
each side, and a 20 um finger of the tap's rail runs from its strap to the die edge,
so every tap meets the chip grid at the edge.

Decap is at least 5% of standard-cell area at each level, inserted before detailed
routing. Spare groups (tied-off gates and a non-scan flop, about 1% of instances) are
joined by routing, so no flop may be farther than 150 um from one by Manhattan
distance. The partition's groups sit on a grid, with a group added for each flop that
legalization leaves out of reach. The top's groups sit on the lattice that covers the
plane with diamonds of that reach: rows 135 um apart (90% of the reach, the rest for
legalization) from the spine's south edge up, groups 270 um apart in a row, every other
row shifted by 135 um. Lattice places with no flop in reach, and places in the centre
channel, which has no rows but the pin buffers' at its ends, are left out. A group's cells stand side by side on one row.
Reach counts to the nearest spare cell of every kind, and a flop that legalization
leaves out of reach of any kind gets a group of its own, at both levels.

Fill
----

Each level fills its own area, and the top takes the partitions' filled GDS as it is, so
a partition's fill keeps clear of all that the top draws on and beside it:

- Metal1 to Metal5: the top's wires end on the pins, which reach 0.80 um in from the
  outline, and run beside the outline. The band is the pin depth, the fill-to-metal
  spacing of 0.42 um (MnFil.c) and 0.28 um for a via pad or wire end at a pin:
  1.5 um.
- TopMetal1: the top's trunks and straps may run beside the outline. The band is the
  3.0 um fill-to-metal spacing (TM1Fil.c) with the kit's 0.05 um allowance, rounded up
  to 3.5 um. The partition's abstract covers TopMetal1 only inside this band, so that
  the top's trunks fit beside it, and the top's routing stages block the band for
  signals.
- TopMetal2: the top's pairs cross each partition at 2.15 + 51.06 k um, 23 um tall. Each
  corridor is the pair and 3.05 um above and below (TM2Fil.c with the kit's allowance),
  29.1 um in all, which leaves 21.96 um bands. A band takes two rows of 10 x 9.455 um
  squares 3.05 um apart (TM2Fil.a1 allows 10 um at most), which gives 27.8% of TopMetal2
  against the 25% of rule TM2.c. With the earlier pairs of two 10 um straps 5 um apart
  (25 um) the bands were 19.96 um and the same squares reached only about 25.3%, so the
  straps were narrowed to 9 um.

The plan of these rows is one file for both levels (flow/common/fill_plan.tcl), and the
top's grid stage stops if any TopMetal2 strap over a partition leaves its rows. The top
fills only outside the partitions, with halos of 1.5 um (Activ) and 0.5 um (metals).

Test
----

Scan flops (``sg13g2_sdfrbpq_1``) are swapped in after the floorplan and stitched by
location after global placement: four chains per partition, ten core_clk chains and
one reg_clk chain at the top, each in one clock domain. The longest chain sets the
shift cycles of every pattern. A partition's 3,397 flops fill chains of 849 or 850. The
top's 6,839 flops are 6,711 on core_clk, which fill ten chains of 671 or 672, and 128 on
reg_clk in one chain. Four core_clk chains would hold 1,677 or 1,678 flops, about twice
the partition chains. With ten, every top chain is shorter than the partition chains, so
a pattern takes 850 shift cycles, set by the partitions. The floorplan check holds the
longest top chain to at most a tenth over the partition chains. In test mode the reset
synchronizers are bypassed by the raw reset pins. No chain ends on a synchronizer's
first stage, and spare flops are outside scan.

RTL freeze
----------

The RTL was frozen at commit ``99c4ea9`` (the solver's store of the estimated row
through a constant-index decode). The runs of the first full pass asked for no further
RTL change: their misses were mended in the layout flow, the constraints and the
testbench. One change followed: the top's scan ports were widened from 21 to 27 bits
for ten core_clk chains (commit ``2ceb0f8``); the logic is the same, and the unused
scan outputs are still tied low until the chains are stitched. The layout flow
still changes where a sign-off run or an own check calls for it; each such change has a
record in runs/ with the report lines that called for it. The functional change of
release 1.2 leaves the frozen sources as they are (Release 1.2).

The outline at freeze follows from the 52% start utilization (Floorplan):

=============  ===========================  ==============  ==============================
level          outline                      die_area_um2    run
=============  ===========================  ==============  ==============================
ppc_partition  1,978.56 x 706.86 um         1.3986e6        partition sign-off, commit
                                                            ``ef3deb7``
nazca_ppc      4,137.12 x 1,814.40 um       7.5064e6        top sign-off, commit
                                                            ``99020d1``
=============  ===========================  ==============  ==============================

These figures are goals of each level in its limits (die_area_um2), and the outline does
not grow from here on.

Release 1.3 changes the top's RTL after the freeze, for the area that the synthesis
breakdown found in the top's stores (Links between the top and a partition, Sizes). The
partition's sources, constraints and flow stay frozen, and the top is laid out again on
release 1.2's partition. Its outline shrinks to 4,137.12 x 1,731.24 um (7.1623e6 um2),
under the goal above and under the release's own goal of 7.30e6 um2 in the top's
sign-off configuration, which also holds its synthesized cells to 20,000.

Release 1.2: quality of a call without intensity
------------------------------------------------

Release 1.2 changes one rule of the base call (Datapath of one slot). A call whose
intensity field ``a0`` is 0 gets quality 0, where release 1.1 gave quality 0 only for
``x1 <= 0``. The calls with 0 < ``x1`` < 16 are the only ones that change. Their ``a0 =
x1 >> 4`` is 0, so they add nothing to later lag terms, yet their quality claimed a
confidence that the record does not carry. ``a0``, ``b0``, the record update, the
estimator sample, the format of the call word and the latency are those of release 1.1.

Release 1.1 (commit ``2aee65c``) was taped out in its base layers, so release 1.2 is a
metal-only ECO of the partition on its spare cells. No cell is added, removed, moved or
resized, and every layer below Metal1, Cont included, is as released. The top's layout
is not run again: the 1.2 top is the final 1.1 top database, and its GDS is the 1.1 GDS
with the partition cell replaced by the ECO partition's GDS. The partition's LEF
abstract is byte-identical to that of release 1.1.

We keep the frozen design as follows:

* rtl/, tb/, model/, tests/cases/, the constraints and the layout scripts stay as they
  were at release 1.1, so make rebuilds the 1.1 databases byte for byte.
  ``make eco-base`` holds both 1.1 GDS files to their committed SHA-256
  (eco/release_1_1.sha256) before the ECO runs, and stops the ECO on a difference.
* The RTL, model and testbench changes of 1.2 are patches (eco/rtl.patch,
  eco/bench.patch). ``make eco-src`` applies them without fuzz to a copy under
  build/eco/src, and every 1.2 simulation and synthesis reads that copy.
* The ECO stage is eco/partition_eco.tcl on the final 1.1 partition database, and
  eco/eco.mk holds its make rules. Each level has an ECO sign-off configuration with the
  locked limits and a [frozen] table. Both keep the base layers, pins, pin order,
  outline and clock tree, and the top also keeps its netlist and placement.

RTL form
~~~~~~~~

In ``ppc_part_record`` the call word register takes ``call_quality = (intensity != 0) ?
quality : 0`` in place of ``quality``. ``intensity`` is ``a0`` and reaches the same
register in the same cycle, so the gating is combinational and no register is added. A
fresh synthesis of the patched partition has the 3,397 registers of release 1.1.

Netlist form
~~~~~~~~~~~~

The six quality bits of the call word already share one kill term, ``missing`` OR
``force_zero``, built by an or2 cell. The ECO widens it to ``missing`` OR ``force_zero``
OR (``a0 == 0``). A zero detect on the eight bits of ``a0`` and the OR with
``force_zero`` take 9 spare gates from 3 spare groups, and the or2's ``force_zero`` input
is moved to the new term. The mux2 cells serve as OR gates, with one data input on their
group's tie-high net. The ECO rewires 24 nets: the new nets, the eight nets of ``a0``,
``force_zero`` and the tie nets.

=====  ==========================
group  spare cells used
=====  ==========================
39     nor2, mux2, nand2, inv
29     nor2, mux2, nand2
28     nor2, mux2
=====  ==========================

The groups were chosen by a reach test for each kind of spare cell. Starting from the
groups nearest the intensity register, a group is taken only if, with its cells in use,
every flop still lies within 150 um (Manhattan, cell centres) of an unused spare of each
kind. Five nearer groups failed it (group 54, for example, left a flop 167.28 um
from an unused spare). No spare flop is used, because it would add a sink to the clock
tree that the ECO keeps. Reach to the nearest unused spare, before and after the ECO:

=====  ===========  ==========
kind   before (um)  after (um)
=====  ===========  ==========
nand2  136.74       145.86
nor2   139.08       144.66
inv    137.16       137.16
mux2   135.48       144.30
flop   136.92       136.92
=====  ===========  ==========

Verification
~~~~~~~~~~~~

* The smoke case and its W = 5 and W = 6 forms end with a segment of 144 directed calls:

  * ``x1`` from 1 to 15, each with ``x2`` = 0, with ``x2`` < 0 and with every
    0 < ``x2`` < ``x1`` (135 calls)
  * ``x1`` = 16 with ``x2`` of 0, -3, 1, 2, 4, 8 and 15
  * two missing records

  On the 1.1 RTL the testbench reports 135 call errors, one for each directed call with
  ``x1`` < 16, for example::

    call entry 994: expected 0000c000 (... quality 0 intensity 0), got 0000ff00 (... quality 63 intensity 0)

* Equivalence in functional mode proves the routed ECO netlist and a fresh synthesis of
  the patched RTL equal to the patched RTL. The routed ECO netlist is proved different
  from the 1.1 RTL, at ``call_data[10]``.
* ``make eco-xor`` compares the 1.2 GDS files with those of release 1.1 and fails on a
  difference below Metal1, or at the top on one outside the partitions.
