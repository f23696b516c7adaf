Integration notes
=================

These notes are for the owner of the base-call chip who places two nazca-ppc
blocks, one for each flow-cell surface.

Neighbours and streams
----------------------

* The image-analysis block sits beside the west edge and drives the intensity
  port. It numbers clusters on without restarting at a chemistry-cycle
  boundary, so the batch tag counts on modulo 64.
* The DMA engine drives the load port and takes the drain port. It must move
  one record a cycle each way at full rate. Its load stream is the records of
  every batch in index order, and it must not wait for the block's drain of a
  batch before offering the next batch's first records: the block orders the
  two itself.
* The call sink on the east edge should keep ``call_ready`` high. Backpressure
  there is allowed but slows intake.
* At the end of a run, software writes COMMAND.close, waits for
  STATUS.drained, and resets the core before the next run.

Clocks
------

Port budgets count from the mean arrival of ``core_clk`` at the block's port
registers, not from the clock pin. The neighbours must therefore be timed to a
clock that arrives at that mean latency. In the build of commit ``ef3deb7`` the
registers' and SRAMs' clocks arrive between 2.92 and 3.54 ns after the core_clk pin at
the slow corner, with derates (``make top-clock-report``), and the top's own registers
between 3.14 and 3.33 ns; the plan's budget is 4.6 ns (3.0 ns top trunk and 1.6 ns partition
tree). Figures per corner follow with the release views.

The raw ``core_rst_n`` must reach every flop within 7.0 ns of the port in shift mode,
where the test bypass passes it straight on. The block takes 3.0 ns of that to each
partition's pin and 4.0 ns inside the partition; ``make flat-timing`` times it end to
end.

The constraints of the hand-off (``make views``) source the sign-off's helper for the
mean clock arrival, which an integration flow must provide or replace by the published
latency.

``reg_clk`` is asynchronous to ``core_clk``. The register port is timed
against ``reg_clk`` with a 9 ns budget each way.

Test
----

Scan runs at 25 MHz on both clock ports with ``scan_en`` and ``test_mode``
high. The 21 chains are listed in the interface specification.

Views
-----

``make views`` writes the hand-off views of the top: GDS, LEF, Liberty per
corner, netlist, SPEF and SDC, into build/views/.
