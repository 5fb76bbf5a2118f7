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

The count stream must not present a frame's first beat earlier than the second cycle after that frame's ``gate_sweep_start``, which the histogrammer meets because a step's counts follow the step's end.

The host should keep ``bin_ready`` high. The next frame's accumulation can begin once the drift pass has issued its last bank read, so every cycle of ``bin_ready`` low inside a frame delays that point by up to one cycle. The allowance is the gate-reset gap less the frame time. At four lanes, with a gap of about 45 us (4,680 cycles) and the frame time that the testbench measures (4,635 cycles in the workload run of the ECO's sign-off, run 145), it is about 45 cycles in a frame. The 17 output credits cover the round trip from a drift-pass issue to the freed FIFO entry, so with ``bin_ready`` high the drift pass never waits. Release 1.2 had 16 credits, waited 31 cycles a frame on them at four lanes, took 4,666 cycles and left about 14 cycles of allowance. Beyond that the next frame's start waits with ``cnt_ready`` low, and the histogrammer must hold its beats.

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

The block's grid is fed where its met5 straps cross the west and east edges, and the chip's met5 grid continues over it. The straps come in sets of four every 54.26 um in rev A and every 55.11 um in rev B, each fitted to its revision's bank rows, so the feed heights of the two revisions differ (doc/floorplan.rst). With ideal supplies at those points the static drop inside the block is 0.71% (12.8 mV) in rev A and 0.72% (13.0 mV) in rev B, so the chip's grid may drop up to about 2.3% of the supply before the feed points and keep the block within its 3% share. Power at the workload (the testbench's workload run at ``tt_025C_1v80``) is 170.5 mW in rev A and 169.2 mW in rev B, from sign-off runs 141 and 142 (release 1.2).

Revisions
---------

Rev B is rev A's netlist, scan chains included, laid out again in a core 38.08 um shorter, the strip between the specification's two outlines, for the chip's shorter slot. The logic, the ports and their timing budgets are the same.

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
     - at rev A's exact positions
   * - north pins
     - ``gate_sweep_start`` at 1300.19 um, ``gate_step`` at 1340.21 um
     - same order and offsets, on the lower north edge
   * - placement
     - placed afresh
     - rev A's, moved with the upper row and legalized
   * - sign-off
     - every check met; the die-area goal open
     - every check met; the die-area goal open
   * - setup at ``ss_100C_1v60``
     - +0.020 ns
     - +0.224 ns
   * - power at the workload
     - 170.5 mW
     - 169.2 mW

Both revisions' timing views carry no known miss inside the block. The die-area goal of each is a size target, not a timing or electrical limit, and it stands open in signoff/pending.
