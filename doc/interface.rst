nazca-ppc interface
===================

This is what is seen at the ports and registers of ``nazca_ppc``, fully enough
to verify from. The arithmetic, record format and bank hand-off are in the
specification.

Ports
-----

================ ==== ===== ========= ===================================================
port             dir  width clock     meaning
================ ==== ===== ========= ===================================================
core_clk         in   1               140 MHz core clock (southwest corner)
core_rst_n       in   1               core reset, active low (west edge)
reg_clk          in   1               50 MHz register-port clock (north edge)
reg_rst_n        in   1               register-port reset, active low (north edge)
in_valid         in   1     core_clk  intensity in (west)
in_ready         out  1     core_clk
in_data          in   64    core_clk  [63:48] cluster index, [47:0] raw intensities
load_valid       in   1     core_clk  history load (west)
load_ready       out  1     core_clk
load_data        in   128   core_clk  one history record
drain_valid      out  1     core_clk  history drain (east)
drain_ready      in   1     core_clk
drain_data       out  128   core_clk  one history record
call_valid       out  1     core_clk  call out (east)
call_ready       in   1     core_clk
call_data        out  32    core_clk  [31:16] index, [15:14] base, [13:8] quality,
                                      [7:0] intensity
csr_req          in   1     reg_clk   register port request level (north)
csr_write        in   1     reg_clk   1 for a write
csr_addr         in   8     reg_clk   register address
csr_wdata        in   32    reg_clk   write data
csr_ack          out  1     reg_clk   acknowledge level
csr_rdata        out  32    reg_clk   read data, valid while csr_ack is high
scan_en          in   1               scan shift enable (south)
test_mode        in   1               test mode: reset synchronizers bypassed (south)
scan_in          in   27              scan chain inputs (south)
scan_out         out  27              scan chain outputs (south)
================ ==== ===== ========= ===================================================

Raw intensities are channel 0 (A) in bits [11:0], channel 1 (C) in [23:12],
channel 2 (G) in [35:24] and channel 3 (T) in [47:36], each unsigned.

Streams
-------

Every stream is valid/ready: a transfer happens on a rising ``core_clk`` edge
at which both are high. A sender must hold valid and data until the transfer.
The block's outputs do the same, and never drop ``*_valid`` before a transfer.
``in_ready`` and ``load_ready`` may rise and fall in any cycle.

* Intensity in: one cluster per transfer. Clusters are judged against the
  expected index as the specification's index rules say. A dropped cluster is
  still transferred.
* History load: records in index order over all batches (batch 0, batch 1, ...),
  one record per transfer. After a core reset the stream starts again at the
  record for index 0.
* History drain: processed records in index order, batch after batch, starting
  one batch behind the intake. A reloaded record is written into its bank only
  after the record of the same index two batches earlier has left the drain
  port. The load port holds up to two records ahead of that, so the load of
  index ``i + 2`` two batches later is accepted only after record ``i`` has
  been drained.
* Call out: emitted calls in slot order. A call is emitted for every slot whose
  record was valid, so each cluster's first pass emits none.

Call word
---------

``call_data`` carries one call. ``x1`` is the brightest phasing-corrected intensity
and ``x2`` the largest of the other three channels (specification, Datapath of one
slot).

======= ===== ==============================================================
bits    field meaning
======= ===== ==============================================================
[31:16] index cluster index
[15:14] b0    base, 0 = A, 1 = C, 2 = G, 3 = T
[13:8]  q     quality
[7:0]   a0    intensity, 0 for ``x1 <= 0``, otherwise min(255, ``x1 >> 4``)
======= ===== ==============================================================

From release 1.2 the quality is::

    if missing:      q = 0
    elif a0 == 0:    q = 0
    elif x2 <= 0:    q = 63
    else:            q = min(63, floor(16 * (x1 - x2) / x2))

where ``missing`` is the record's flag for a cycle in which the cluster was missing. A
call with intensity 0 therefore always has quality 0. Release 1.1 had ``x1 <= 0`` in
the second rule and could give a call with 0 < ``x1`` < 16 a quality up to 63.

Ordering where requests meet
----------------------------

* An intensity for index ``i`` and the load of record ``i`` may arrive in
  either order; the cluster is accepted only after the record.
* The drain of an address and the reload of the same address two batches later
  are ordered by the block: the reload's write into the bank waits for the drain.
* A register write to a coefficient and a commit at a chemistry-cycle boundary:
  the commit takes a whole set from one apply, or none.
* A register write and an estimator result that both write the row: the later
  one in core_clk order wins, and a register write while a set is broadcasting
  or pending cancels that set's commit.
* Simultaneous COMMAND bits are taken in the order clear_status, apply, close,
  flush.

Register port
-------------

The port is four-phase on ``reg_clk``. The requester raises ``csr_req`` with
``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and holds them until
``csr_ack`` is high. It then lowers ``csr_req``, and the block lowers
``csr_ack``. For a read, ``csr_rdata`` is valid from the rising of ``csr_ack``
until ``csr_req`` falls. A new request may start once ``csr_ack`` is low.

Every register is in the core domain. An access takes about 4 reg_clk and 4
core_clk cycles each way.

Registers
---------

Addresses are register numbers. Unlisted addresses read 0 and ignore writes.
Unused bits read 0.

======= ============= ===== ====================================================
address name          type  fields
======= ============= ===== ====================================================
0x00    ID            RO    0x50500000 + W
0x01    CONTROL       RW    [0] intake_enable (reset 1), [1] est_enable (reset 0)
0x02    COMMAND       WO    [0] apply, [1] flush, [2] close, [3] clear_status;
                            reads 0
0x03    CYCLE_BATCHES RW    [6:0] batches per chemistry cycle, reset 2; values
                            are clamped to 2..64 where used
0x04    DET_THRESHOLD RW    [31:0] singular threshold on det >> 40, reset 1
0x05    RATE_MAX      RW    [9:0] largest accepted p and q, reset 102
0x06    STATUS        RO    sticky, cleared by COMMAND.clear_status:
                            [0] index_dropped, [1] index_gap, [2] est_overflow,
                            [3] est_singular, [4] est_range, [5] apply_cancelled;
                            live: [8] apply_pending (broadcasting or pending),
                            [9] solve_busy, [10] closing (from the start of
                            the closing pass, once the slots accepted before
                            the close have been issued, until the pass issues
                            its last blank slot), [11] drained (flush drain
                            complete), [12] intake_closed
0x07    DROP_COUNT    RO    [15:0] dropped clusters, saturating; cleared by
                            clear_status
0x08    SKIP_COUNT    RO    [15:0] blank slots issued for gaps, saturating;
                            cleared by clear_status
0x09    CYCLE_COUNT   RO    [15:0] chemistry cycles started, [31:16] solves
                            accepted
0x0A    EST_RESULT    RO    [9:0] p, [25:16] q of the last accepted solve
0x10+n  XTALK         RW    [9:0] M[r][c] for n = 4r + c, two's complement;
                            reset 256 on the diagonal, 0 elsewhere
0x20+n  ROW           RW    [9:0] lag[n+1], n = 0..5; entries past W read 0 and
                            ignore writes; reset 0
0x26    LEAD          RW    [9:0] lead, reset 0
======= ============= ===== ====================================================

COMMAND bits act once per write:

* apply: broadcast the master set and commit it at the next chemistry-cycle
  start, as the specification says.
* flush: drain the bank of the last issued slot and close the intensity port
  until the next core reset. STATUS.drained rises when its last record has
  left the drain port. With no slot issued since reset, a flush drains nothing
  and sets drained at once.
* close: run the closing pass of N x 1,024 blank slots, then flush.
* clear_status: clear the sticky STATUS bits and both counters. An index error
  or solve outcome in the clear's own core cycle is kept.

CONTROL.intake_enable = 0 holds ``in_ready`` low; slots already accepted run to
their end.

Resets
------

Both resets are asynchronous in assertion and must be held low for at least
100 ns, which is 5 reg_clk and 14 core_clk periods, long enough for the
synchronizers of both domains to see them. They may be asserted together, in
either order, or alone, at any time.

``core_rst_n`` alone:

* Every core-domain register returns to its reset value: coefficient masters,
  shadows and working copies, configuration, status, counters, pointers and the
  expected index (0). Slots in flight are lost, and no call, drain or sample of
  them appears after the reset.
* SRAM contents are not cleared, but both banks count as empty: the DMA starts
  the load stream again at index 0, and the first two batches load at once.
* While the core is in reset, and until its synchronizer releases,
  ``in_ready``, ``load_ready``, ``drain_valid`` and ``call_valid`` are low.
* A register access that has not been acknowledged when the core enters reset
  is held, not acknowledged, and performed exactly once after the core leaves
  reset, on the reset register values. An access already acknowledged stays
  done (its effect is then undone by the reset itself).

``reg_rst_n`` alone:

* The register-port front end returns to idle and ``csr_ack`` is low. Core
  registers keep their values and streaming goes on.
* The requester is reset with the port, so ``csr_req`` is low while
  ``reg_rst_n`` is low. A request that is high after the release is a new
  access.
* An access in flight is performed whole or not at all: the core either has
  already taken the held address, data and direction, or never takes them.
  Whether it did can be read back. The held request registers have no reset,
  so they never change during the access.

Both together clear both domains; the first access afterwards is performed on
the reset register values.

In the first cycle after a reset ends the port logic is already running:
``in_ready`` may rise as soon as the core leaves reset (four core_clk edges
after ``core_rst_n`` rises) and the first record has loaded, and a
register request raised in the first reg_clk cycle after ``reg_rst_n`` rises is
held until the front end's synchronizers have settled, then taken and
acknowledged.

Test
----

``scan_en`` and ``test_mode`` are held low in functional mode. In shift mode
both clock ports run at 25 MHz with ``scan_en`` and ``test_mode`` high; each
``scan_out[n]`` follows ``scan_in[n]`` through one chain, in one clock domain:

=========  ==========  ========================================  ==============
chains     clock       registers                                 flops a chain
=========  ==========  ========================================  ==============
0 to 15    core_clk    ``u_partN`` holds chains 4N to 4N+3       849 or 850
16 to 25   core_clk    the top's own core_clk registers          671 or 672
26         reg_clk     the top's reg_clk registers               128
=========  ==========  ========================================  ==============

A pattern therefore takes 850 shift cycles, set by the partition chains. The top's
chains are stitched after placement in equal stripes from west to east, so their
lengths follow the top's flop count (6,711 core_clk flops in ten chains). No chain ends
on a synchronizer's first stage.
