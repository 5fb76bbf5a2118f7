Repair after legalization
=========================

With one round of repair before legalization, the chosen floorplan placed at rev A with a slack of -0.318 ns on a single endpoint, a feedthrough bit on its way across the block::

    Startpoint: u_raw_first.out_data[123]$_DFF_P_
    Endpoint: u_raw_second.out_data[123]$_DFF_P_
         1    0.312    2.218    1.652    4.885 ^ rebuffer1451/Y (sky130_fd_sc_hd__inv_2)
         1    0.389    1.778    2.411    7.296 v rebuffer1448/Y (sky130_fd_sc_hd__inv_2)
                                    -0.318   slack (VIOLATED)

Repair had spaced the repeaters of this 2.3 mm wire, but legalization then moved some of them out of the crowded middle gap, and two small inverters were left driving 0.31 and 0.39 pF at slews of 1.8 to 2.2 ns, far above the 0.75 ns bound. The path has no logic, so this is a wire fault and not one for the RTL.

The placement script now estimates parasitics again after legalization, repairs slews, loads and setup a second time, and legalizes once more. The second round found 57 slew and 41 load violations and added 227 buffers.

.. list-table::
   :header-rows: 1

   * - Rev A, columns
     - WNS (ns)
     - TNS (ns)
     - Cell area (um2)
     - Overflow
     - Placement time
   * - one round of repair
     - -0.318
     - -0.318
     - 661,625
     - 284,704
     - 17 s
   * - two rounds (run 08)
     - 0.377
     - 0.000
     - 663,175
     - 277,951
     - 23 s

The worst path is now inside lane 2's 16 x 16 multiplier, 21 cells from a factor register through two full adders to a partial-product register, arriving at 8.47 ns with little of it in the wires::

    Startpoint: g_lane[2].u_lane.factor_y[3][13]$_DFF_P_
    Endpoint: g_lane[2].u_lane.partial_high[3][21]$_DFF_P_
                                     0.377   slack (MET)

The slack is with ideal clocks and placement estimates. After global routing, whose detours run through the congested gap, the feedthrough paths are the worst again, up to 2.2 ns late in run 08. That cannot be judged until the overflow is gone (overflow.rst).
