Integration notes
=================

ftdmx is placed once in the acquisition ASIC, between the histogrammer (west), the host link (east), the gate-pulser timing block (north) and the CPU bus (south). It is delivered as a hardened block with GDS, LEF, Liberty timing views, a netlist, SPEF and its constraints.

Clocks
------

``cfg_clk`` must be ``core_clk`` divided by 2, with rising edges aligned. The block times every path between the two domains as synchronous, with no synchronizer. Its constraints allow 100 ps of skew between the two clock pins, added to the specified uncertainty on the paths between the clocks (0.39 ns setup, 0.15 ns hold). The block's Liberty view does not contain these internal paths, so chip sign-off must check that the arrival of ``cfg_clk`` at the block pin stays within 100 ps of ``core_clk``'s, at every corner.

In scan shift both clock pins carry one 25 MHz tester clock.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and synchronized inside. Each must be held low for at least 4 ``cfg_clk`` cycles with both clocks running. Either may be asserted alone, and the interface specification gives the outcome.

Streams and back-pressure
-------------------------

The count stream must not present a frame's first beat in the cycle of that frame's ``gate_sweep_start`` or earlier, which the histogrammer meets because a step's counts follow the step's end.

The host should keep ``bin_ready`` high. The next frame's accumulation can begin once the drift pass has issued its last bank read, so every cycle of ``bin_ready`` low inside a frame delays that point by up to one cycle. The allowance is the gate-reset gap less the frame time. At four lanes, with a gap of about 45 us (4,680 cycles) and the frame time that the testbench measures (4,635 cycles in the workload run of release 1.3.1's sign-offs of both revisions, runs 198 and 199, as in the ECO's first sign-off, run 145, and in the bench of release 1.4's RTL, run 212), it is about 45 cycles in a frame. The 17 output credits cover the round trip from a drift-pass issue to the freed FIFO entry, so with ``bin_ready`` high the drift pass never waits. Release 1.2 had 16 credits, waited 31 cycles a frame on them at four lanes, took 4,666 cycles and left about 14 cycles of allowance. Beyond that the next frame's start waits with ``cnt_ready`` low. The gate pulser keeps its own step timing, and the strobes of the wait count as the frame's steps. The histogrammer must hold every beat of the steps that end during the wait (four a step, up to the whole frame) and offer them in order. From the cycle after the frame's start cycle the block takes one beat a cycle, and the strobe time rule applies again once the beats have caught up with the steps started. The held beats, all but those of the frame's last step, must have moved before the next frame's ``gate_sweep_start``, and a wait that lasts until that strobe ends in DOUBLE_START.

Firmware
--------

After a reset firmware loads the twiddle table (128 entries by the rule in the specification), one rescale page, SWEEP_STEPS, FRAME_SWEEPS and RESCALE_PAGE, then writes START in the gate-reset gap. Twiddle writes must be made while the transform is idle. A new rescale page is loaded into the page not in use and selected by RESCALE_PAGE before the next frame. After a cfg reset the configuration must be rewritten before START.

Port budgets
------------

Each budget is the time that the chip takes outside the block, counted from the mean clock arrival at the block's registers, so a chip clock tree that meets the block's tree keeps them. Minimum delays are 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Clock
     - Input (ns)
     - Output (ns)
   * - ``cnt_data``, ``cnt_valid``, ``cnt_ready``
     - west
     - ``core_clk``
     - 3.8
     - 3.8
   * - ``raw_in_*``, ``raw_out_*``
     - west, east
     - ``core_clk``
     - 4.8
     - 4.3
   * - ``bin_ready``, ``bin_data``, ``bin_valid``, ``bin_last``
     - east
     - ``core_clk``
     - 4.3
     - 4.3
   * - ``gate_sweep_start``, ``gate_step``
     - north
     - ``core_clk``
     - 3.4
     -
   * - AXI4-Lite slave, ``irq``
     - south
     - ``cfg_clk``
     - 7.7
     - 7.7
   * - ``scan_in``, ``scan_out`` (chain 15 on ``cfg_clk``)
     - south
     - ``core_clk``
     - 4.8
     - 4.3

Power and pins
--------------

The block's grid is fed where its met5 straps cross the west and east edges, and the chip's met5 grid continues over it. The straps come in sets of four every 54.26 um in rev A and every 55.11 um in rev B, each fitted to its revision's bank rows, so the feed heights of the two revisions differ (doc/floorplan.rst). With ideal supplies at those points the static drop inside the block is 0.71% (12.8 mV) in rev A and 0.72% (13.0 mV) in rev B, so the chip's grid may drop up to about 2.3% of the supply before the feed points and keep the block within its 3% share. Power at the workload (the testbench's workload run at ``tt_025C_1v80``) is 171.5 mW in rev A and 169.3 mW in rev B after the output FIFO ECO (release 1.3.1, sign-off runs 198 and 199); release 1.2 had 170.5 and 169.2 mW (runs 141 and 142). The feed points are those of signoff/ftdmx_sources.toml and signoff/ftdmx_b_sources.toml, which scripts/power_sources.py writes from each revision's final DEF: VDD and VSS each at 132 points in rev A (66 heights, from 19.07 to 1,776.11 um above the die's south edge for VDD, on both the west and east edges) and at 128 points in rev B (64 heights, 19.07 to 1,738.00 um). The ECO does not change the grid, and with ideal supplies at those points the static drop inside the block after it is 0.71% (12.84 mV) in rev A and 0.72% (12.98 mV) in rev B.

Revisions
---------

Rev B is rev A's netlist, scan chains included, laid out again in a core 38.08 um shorter, the strip between the specification's two outlines, for the chip's shorter slot. After the output FIFO ECO it is rev A's netlist after the ECO, laid out again the same way (eco/README.rst). The logic, the ports and their timing budgets are the same. The figures below are release 1.3.1's, from ``make signoff`` on commit 9be3703 (run 197), its sign-offs (runs 198 for rev A and 199 for rev B) and the hand-off views written from that build (``make eco-views``).

.. list-table::
   :header-rows: 1

   * - Item
     - Rev A
     - Rev B
   * - die (um)
     - 2683.18 x 1795.20
     - 2683.18 x 1757.12
   * - west, east and south pins
     - as placed
     - at rev A's exact positions (604 pins, 0 differences, run 197)
   * - north pins (from the west die edge, on the north edge)
     - ``gate_sweep_start`` at 1300.19 um, ``gate_step`` at 1340.21 um, edge at 1795.20 um
     - the same order and offsets, 1300.19 and 1340.21 um, on the edge at 1757.12 um
   * - layout
     - release 1.2's routed rev A with the ECO made on its database
     - laid out again from rev A's netlist after the ECO, seeded from rev A's placement
   * - sign-off
     - every check met; the die-area goal and the ECO's bound on nets rerouted open (run 198)
     - every check met; the die-area goal open (run 199)
   * - setup at ``ss_100C_1v60`` / hold at ``ff_n40C_1v95``
     - +0.108 / +0.018 ns
     - +0.402 / +0.068 ns
   * - clock-pin slew at ``tt_025C_1v80`` (limit 150 ps)
     - 147.1 ps
     - 137.1 ps
   * - power at the workload
     - 171.5 mW
     - 169.3 mW
   * - clock to output at ss / tt / ff: ``bin_*``
     - 8.39 / 4.45 / 2.78 ns
     - 7.22 / 3.90 / 2.50 ns
   * - the same: ``raw_out_*``
     - 6.14 / 3.32 / 2.12 ns
     - 5.10 / 2.71 / 1.72 ns
   * - the same: ``cnt_ready``
     - 8.37 / 4.49 / 2.86 ns
     - 7.38 / 3.94 / 2.51 ns
   * - the same: AXI4-Lite outputs and ``irq`` (from ``cfg_clk``)
     - 7.71 / 4.00 / 2.52 ns
     - 5.42 / 2.82 / 1.77 ns

The clock-to-output times are the largest of each group in the views' Liberty at the tables' first entry (least input slew and load), counted from the clock pin (scripts/clock_to_output.py). They include the block's clock latency: the output budgets count from the mean clock arrival at the registers, which the views' SDCs give as each budget's reference pin. Rev A's clock tree, built in release 1.2 and kept by its ECO, arrives later than rev B's (mean arrival of ``core_clk`` at the port registers 5.45 ns at ss against 3.55 ns, runs 198 and 199), so its outputs come later against the clock pin and its budgets count from a later reference.

Both revisions' timing views carry no known miss inside the block. The die-area goal of each and rev A's bound on nets rerouted are size targets, not timing or electrical limits, and they stand open in signoff/pending.
