Clock tree and routing
======================

Run 21, the default build at the specification's outline, is the first to go on past placement. No outline of the columns floorplan routes globally (outline_sweep.rst), so this run shows what the later stages do with the overflow left and tests their scripts (flow/cts.tcl, flow/route.tcl). Both time the slow corner (ss_100C_1v60) and the fast corner (ff_n40C_1v95) in one session, each with the SRAMs' typical view and the derates of the constraints.

Clock tree
----------

The tree builder would give the 22 SRAM clock pins a tree of their own, so they come off the clock net first. Once the register tree is built, each pin joins the leaf net that clocks the nearest clock gate of its own bank or table. The cfg_clk tree (125 sinks) is far shorter than the core_clk tree (10,147 sinks), so delay cells go in at its root until its arrival at the core_clk registers of the register interface, which exchange data with cfg_clk, is within half a cell's delay. The constraints are then read again with the tree counted in the port budgets, and repair buffers the scan enable, fixes slews and loads, and repairs setup and then hold with a 0.05 ns margin at both corners.

.. list-table::
   :header-rows: 1

   * - Clock tree at the slow corner
     - core_clk
     - cfg_clk
   * - buffers
     - 2,264
     - 15, and 4 delay cells at the root
   * - latency
     - 2.94 to 3.56 ns
     - 1.09 to 1.16 ns before the delay cells
   * - skew
     - 613 ps
     - 74 ps
   * - cfg_clk against core_clk at the crossing registers
     -
     - 2.291 ns early before the delay cells, 0.152 ns late after them

Repair then took out 1,870 buffers and put in 1,168 for setup, resized 13,015 cells and added 1,070 hold buffers. With placement parasitics the slacks are:

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - Slow corner
     - Fast corner
   * - setup WNS
     - 0.26 ns (``g_lane[3].u_lane.operand_b[24]``)
     - 3.00 ns
   * - setup TNS
     - 0
     - 0
   * - hold WNS
     - 0.19 ns
     - 0.05 ns (``u_csr.request_data[9]``)
   * - cells and taps
     - 627,076 um2
     -

The latency of core_clk is a third of the period because the registers spread over the whole block, and its skew of 613 ps is what the setup repair works against.

Routing
-------

Global routing left the overflow of run 21 (271,884 track-edges). Antenna repair on the global routes, with the gate area that the SRAM LEF copies give every macro input, found 988 violations and mended them with 266 diodes, 159 repeaters and 31 load gates. The detailed router ended its first pass with 821,861 violations and its first round with 480,347, then stopped, judging that this layout cannot close. It named the wires over the rescale table as the main cause, where the global router had pushed the east-west nets of the middle gap:

.. list-table::
   :header-rows: 1

   * - Violations left
     - met1
     - met2
     - met3
     - met4
   * - shorts
     - 62,700
     - 38,994
     - 37,005
     - 297,583
   * - spacing
     - 11,529
     - 6,265
     - 15,893
     - 7,030

With the shorts in place, extraction keeps no parasitics, so the stage stops there. No routed setup or hold slack exists, and route.odb and route.def are not written. The clock tree stage took 42 s and the routing stage 130 s on eight threads.

Not checked
-----------

The skew between each SRAM clock pin and its own pin registers (the plan allows 0.2 ns) was not measured. The antenna check after detailed routing and the routed timing did not run, because routing failed. The slacks above rest on placement parasitics and the SRAMs' typical view, so they are estimates.
