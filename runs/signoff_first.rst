First whole sign-off run
========================

We ran ``signoff run signoff/ftdmx.toml`` whole on the default build (columns at 52%, rev A, run 21's flow with fill and the GDS merge), at commit dc7634c, knowing that the layout does not route. The point was to list every remaining violation. The function checks and the checks that read the netlist pass, and everything that depends on the wires fails, as expected.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, crossings, constrained, exceptions, sdc, corners, parasitics, placement, macros, grid, power, ir
     - pass
     - bench 13 of 13, gate simulation 18 of 18, coverage 100%, mutants 26 of 30 and 17 of 20, static IR drop within the limit with the supplies fed over the met5 pins
   * - structure
     - fail
     - bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` is constant, and ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` are unread, as the interface specifies; now listed under ``[[allow]]`` with the reasons
   * - electrical
     - error, then fail
     - the ``[[timing.macro_pin]]`` names used ``*/u_sram/...``, which matches no pin of the flat layout. With ``*u_sram/...`` a run of structure and electrical alone then passed structure and failed electrical: slew 4.83 ns at ss on bank 4's SRAM clock pins (72 pins over 1.5 ns) and capacitance on 40 repair and leaf clock buffers
   * - antenna
     - fail
     - 1,523 nets over the ratio, for example ``bin_data[112]`` on met4 at 3,531 against 2,956
   * - slack
     - fail
     - setup -1.617 ns at ss (298 endpoints, lane results to bank write registers across the block); hold -0.300 ns at ss, -0.156 ns at ff (29 to 35 endpoints, between lane pipeline registers on different clock gates)
   * - clocks
     - fail
     - port skew 0.626 ns against 0.5 ns at ss (32 of 606 port registers, the bank read rows)
   * - routing
     - fail
     - shorts and spacing on every layer (met1 spacing 4,794, met3 spacing 6,378, via3 cut shorts 1,486 and more)
   * - lvs
     - fail
     - 467 shorts, and 7,573 and 4,399 faults where wires touch the banks' and tables' inner met3
   * - drc
     - fail
     - 14 of 17 rules over, among them m1.2 spacing 13,794, m2.2 8,021, m3.2 18,401, m4.2 17,471 and m4.7 holes 10,355 (54 minutes of the run)
   * - record
     - error
     - runs/signoff.csv did not exist yet

What failed is the layout, not the design: every miss traces to the 272,000 tracks of global-route overflow (overflow.rst, routing_demand.rst). The hold misses between lane pipeline registers are the exception. They come from the skew between clock-gate branches (613 ps over core_clk's tree, clock_tree_route.rst) and need the tree built with a skew bound, which is work for the next layout.

The run took 62 minutes, 54 of them in DRC. Its last lines::

    figures: bench_lanes=4 bench_frame_cycles=4637 synth_cells=47491 die_area_um2=3.9189e+06
      core_area_um2=3.8748e+06 cell_area_um2=6.1515e+05 wire_length_um=5.5423e+06 power_mw=190.41
      period_ns=9.615 setup_slack_ns=-1.6165 hold_slack_ns=-0.30014 frame_lane_cycles=18548
    SIGNOFF FAIL ftdmx (not signed off): 21 passed; failed: structure, routing, antenna, drc, lvs,
      slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Power at the workload is 190 mW, which is also what the IR drop check used.
