Design review
=============

The plan was reviewed twice against the statement of work by reviewers who had
no part in it, working concrete cases by hand. The first review found DR-1 to
DR-13, and the plan was fixed before any design work. The second review found
SR-1 to SR-5; the specification settles each. A third review, of the changes made to
close the block for hand-off (more top scan chains, the partitions' fill kept clear of
the top, the TopMetal2 pairs, the spine's rows at the channel and the spare lattice),
found CR-1 to CR-7. The cases that the metal-only ECO of release 1.2 raises
(specification, Release 1.2) are ER-1 to ER-4. A review of release 1.3, in which the
top's stores are sized from their worst case and the top is laid out again on a smaller
spine and die, found AR-1 to AR-6. Every row names the bench run
or flow run that covers it. Bench runs are named by their ``+case`` argument.

First review
------------

===== ============================================ ======== =============================================== =========================
case  failing case                                 severity fix                                             covered by
===== ============================================ ======== =============================================== =========================
DR-1  The bank hand-off deadlocks at the second    serious  Fixed four-slot wheel per bank (read,           bench ``workload``: four
      swap: with role-based access, about 12                write-back, drain, reload) used whatever        batches a cycle at full
      records per bank are neither drained nor              the role; the drain starts at the swap          rate, three cycles, no
      reloaded when the bank processes again.               and never passes a write-back.                  stall after the first
                                                                                                            batch
DR-2  The record wait lies inside the 24-cycle     serious  The top issues cluster i only after record i    bench ``dma``: delayed
      window: after reset the first record                  is in its bank; a late record holds             and bursty DMA, 24-cycle
      arrives 10 to 40 cycles late and the                  ``in_ready``. No per-address loaded flags.      bound asserted on every
      first call leaves at 28 to 58 cycles.                                                                 call
DR-3  Holding intake for the solve gives 0.90      serious  Double-buffered sums, shadow and working        bench ``workload``:
      clusters a cycle at two batches a cycle.              coefficients; solve and broadcast run while     clusters_per_kcycle
                                                            the next cycle streams.                         across two boundaries
DR-4  A missing or repeated index corrupts         serious  Every index is checked: old or repeated is      bench ``index_errors``
      records and hangs the merge.                          dropped, a gap is filled with blank slots,
                                                            each with a sticky bit and a counter.
DR-5  A singular solve gives full-scale rates;     serious  12-bit sample terms so 2^16 samples cannot      bench ``estimator``
      a full-scale lead square wraps a 40-bit               overflow 40 bits; overflow flag after the
      sum after 32 batches.                                 loop; row kept on overflow, small det or
                                                            a rate out of range.
DR-6  A reset of one domain tears a register-port  serious  Held request and read-data registers            bench ``reset_sweep``,
      transfer, or repeats or loses a write.                without reset, a synchronized core-active       ``reset_core``,
                                                            level, retry after a core reset, edge           ``reset_reg``
                                                            detection on the core side.
DR-7  The IR-drop split leaves the top no margin   serious  1.3% top and 0.3% partition at workload         sign-off ir at both
      with 9 um trunks.                                     power; 60 um margins; trunks of at least 25     levels with the real
                                                            um per rail in both margins and the centre.     taps: partition 0.08%,
                                                                                                            top passes its 1.3%
DR-8  Cell area is understated for a flop-heavy    minor    Flop-weighted estimate; the first synthesis     synthesis report, runs/
      design.                                               replaces the sizes.
DR-9  SRAM input hold fails at the slow corner     minor    SRAM clock pins scheduled 0.5 to 0.6 ns         partition sign-off
      by about 0.6 ns on 288 pins.                          early; delay cells for the rest.                slack at both corners
                                                                                                            (passes); leads 0.525
                                                                                                            to 0.565 ns, final
                                                                                                            stage check
DR-10 The throat cannot hold the port registers    minor    Port registers in the throat at 65% local       floorplan and final
      and the FIFOs.                                        density; FIFOs behind it.                       checks: band 50.7%
                                                                                                            placed, 62.1% routed
DR-11 A read takes its bank from a live select     serious  Every slot carries its bank (index bit 10)      bench ``batch_stall``
      at the swap and overwrites the other                  from intake; read, write-back and sample
      bank's record.                                        use it.
DR-12 Registered scan_en or core_rst_n breaks      minor    scan_en and test_mode buffered; a local         scan shift simulation
      shift and the test bypass.                            reset synchronizer in each partition.           (27 of 27 chains), reset
                                                                                                            runs
DR-13 Top link registers clocked far from their    minor    Top-side link registers of each partition       flat timing at both
      partition lose 0.33 ns to derates.                    on that partition's H leg.                      corners (passes); legs
                                                                                                            in runs/top_route.rst
===== ============================================ ======== =============================================== =========================

Second review
-------------

===== ============================================ ======== =============================================== =========================
case  failing case                                 severity fix                                             covered by
===== ============================================ ======== =============================================== =========================
SR-1  Port budgets against a clock 4.6 ns late     serious  The budgets count from the mean clock           sign-off timing (port
      leave no time at the outputs if the                   arrival at the port registers, as the           budgets, reference
      neighbours' clocks are not as late.                   limits state. The integration notes             pins); latency figures
                                                            publish that arrival per corner as the          in the integration
                                                            clock the neighbours must be timed to.          notes once measured
SR-2  A missing cluster's skip slot writes the     serious  A blank slot calls the previous cycle with      bench ``index_errors``
      record back unchanged, so the next cycle              zero intensities and the lead off, and marks
      reports cycle t-1's base as cycle t.                  the record; the next call gets quality 0
                                                            and no estimator sample.
SR-3  The commit at a cycle boundary can apply a   serious  Coefficient writes go to the masters only;      bench ``apply_cancel``
      half-written crosstalk matrix.                        an apply broadcasts the whole set; a write
                                                            while a set is broadcasting or pending
                                                            cancels its commit.
SR-4  The last chemistry cycle of a run is never   serious  A closing pass of blank slots calls the last    bench ``workload``
      called, and the first pass calls nothing              cycle; a record's first pass emits no call.     (ends with the closing
      real.                                                                                                 pass)
SR-5  A late repeat after the expected index       serious  The difference from the expected index is       bench ``index_errors``
      wraps is taken as a huge gap; tag rules               read as a signed 16-bit number, tags count
      conflict with index rules.                            on modulo 64 across cycles, and one rule
                                                            covers both.
===== ============================================ ======== =============================================== =========================

Review of the closure changes
-----------------------------

===== ============================================ ======== =============================================== =========================
case  failing case                                 severity fix                                             covered by
===== ============================================ ======== =============================================== =========================
CR-1  A spare group placed on a lattice point in   serious  No group in the channel; a group's cells side   make check-final:
      the centre channel, which has no rows, was            by side on one row; reach counts to every       ``spares:reach`` of every
      scattered over 2,400 um: flops 186 to 209             kind of spare cell, and a flop out of reach     kind of spare cell
      um from its buffer, inverter and mux.                 of any kind gets a group.
CR-2  TopMetal2 straps 10 um wide, 3 um apart      serious  9 um straps 5 um apart; the 23 um pair and      sign-off drc of the top
      break the wide-metal spacing TM2.bR                   the partitions' corridors stay.
      (5 um).
CR-3  The taps on the inner strap of each edge     serious  The outer strap is cut beside each such tap,    top floorplan check
      sit behind the other rail's strap, and                and a 20 um finger of the tap's rail runs to    ``taps``: every tap
      TopMetal2 is the top metal: the chip                  the die edge.                                   reaches the die edge;
      grid cannot reach them.                                                                               sign-off ir and lvs
CR-4  A top signal runs on TopMetal1 1.32 um       serious  The top's routing stages block each             make check-final:
      inside a partition, in the band its                   partition's TopMetal1 band for signals.         ``TOP WIRES``
      abstract leaves open for the trunks.
CR-5  Rows lying wholly in the channel keep via    minor    Those rows are removed as well.                 top floorplan log
      walls at both channel mouths.
CR-6  The interface specification names a wrong    minor    Sentence corrected.                             review of the stitch log
      end for chain 26.
CR-7  A partition flop is 150.54 um from the       minor    Reach of every kind of spare cell, as CR-1.     make check-final
      nearest spare nand2.
===== ============================================ ======== =============================================== =========================

Release 1.2 ECO
---------------

===== ============================================ ======== =============================================== =========================
case  failing case                                 severity fix                                             covered by
===== ============================================ ======== =============================================== =========================
ER-1  A rebuild of release 1.1 that differs from   serious  make eco-base checks the committed SHA-256 of   planted fault
      the released GDS still takes the ECO, so the          both 1.1 GDS files (eco/release_1_1.sha256)     ``base_changed``:
      1.2 layout no longer stands on the taped-out          before the ECO and stops it on a difference.    ``make eco-base-check``
      base layers.                                                                                          says "ECO BASE FAIL"
ER-2  A spare flop in the change would add clock   serious  The change uses no flop. The call word register the [frozen]
      sinks against the clock tree that the ECO             takes q and a0 in the same cycle, so q's inputs ``clock_tree`` keep of
      keeps.                                                are gated combinationally.                      both ECO sign-off
                                                                                                            configurations
ER-3  The spares that the ECO uses can leave a     serious  Groups chosen by a reach test for each kind.    planted fault
      flop beyond the 150 um reach of an unused             make check-final counts only unused spares, and ``spares_used``: with 31
      spare of some kind.                                   a miss would stand pending with its figure.     NAND2 spares joined to a
                                                                                                            signal net,
                                                                                                            ``make check-final-eco``
                                                                                                            fails ``spares:reach`` at
                                                                                                            251.82 um. Reach after
                                                                                                            the ECO: 145.86 um
ER-4  The merged top's DRC deck and LVS read the   serious  make merged-drc and make merged-lvs read        the run record of those
      GDS of release 1.1 instead of that of 1.2.            build/eco/top/final/nazca_ppc.gds by default    runs
                                                            and print the SHA-256 of the GDS that they
                                                            read.
===== ============================================ ======== =============================================== =========================

Release 1.3 top area recovery
-----------------------------

===== ============================================ ======== =============================================== =========================
case  failing case                                 severity fix                                             covered by
===== ============================================ ======== =============================================== =========================
AR-1  The top's TopMetal2 pairs, at one even pitch serious  Each partition row's pairs are laid from that   the grid stage's fill-row
      from the south to the north edge, meet the            row's outer die edge at the partition's pitch,  check, and the sign-off's
      partition's fill rows (2.15 + 51.06k um)              with one closing gap in the spine. The          DRC (fill spacing,
      only at a 400.68 um spine. At a 347.76 um             partition's fill plan is unchanged, and the IR  density) and IR drop on
      spine pair 13 over u_part0 lies 0.78 um low,          sources follow the die height.                  the 1.3 top
      and a strap forced through lies 2.27 um from
      the fill against 3.0 um (TM2Fil.c). The IR
      sources lie outside the smaller die.
AR-2  The merge stage holds no copy of a FIFO      minor    The stage stays and counts as the last entry of the depth derivation in
      word, since forwarding pops the FIFO and              each queue's occupancy bound.                   the specification, and
      loads the stage in the same cycle. Without                                                            the top's setup at
      it the merge select and the credit paths                                                              sign-off
      cross the spine twice in a cycle (-1.19 ns
      and -1.69 ns at the first top placement).
AR-3  With new top RTL the rebuilt top GDS no      minor    The base check keeps the partition's 1.1 digest make signoff from a clean
      longer matches the 1.1 digest, so the base            only. The top's digest and the top half of the  clone of the 1.3 commit,
      check stops the partition ECO. A top flow             ECO XOR go with the 1.2 top configuration.      with the partition digest
      that reads the ECO partition's views would                                                            seen to fail once on a
      also loop through it.                                                                                 changed byte
AR-4  With about 1,900 fewer flops the ten top     minor    The scan table and the shift cycles a pattern   the scan shift simulation
      chains of 867 or 868 flops shrink to about            are derived again from the new flop count. The  through every chain of
      675, so a pattern takes 850 shift cycles              scan ports stay 27.                             the 1.3 top, and the
      (the partition chains), not the 868 that the                                                          interface's scan table
      interface specification states.
AR-5  After a call-sink stall of S cycles, S       minor    Intake must not wait for credits at full rate   the workload run's
      results stay queued while intake runs at              while call_ready has stayed high since intake   throughput at the derived
      full rate, because the merge takes one                last paused. Throughput is judged on the        depth (1,000 clusters per
      result a cycle. Intake then waits for                 workload run with every sink ready.             kcycle), and its failure
      credits whatever their number.                                                                        at one less (make
                                                                                                            store-depths)
AR-6  The partitions' wheels leave reset together, minor    The depth derivations start from four arrivals  the overflow checks of
      so four slots issued in consecutive cycles            in one cycle, and the Links section is          the receive FIFOs and
      are read in one cycle and their results               corrected. The link's sample hold stays.        sample holds on every
      reach the top four at once every four                                                                 bench run
      cycles. The specification's Links section
      said that samples reach the estimator at
      most one a cycle.
===== ============================================ ======== =============================================== =========================
