Macro halos
===========

The plan keeps cells 20 um away from an SRAM along its pins and 10 um along the rest of its outline. Run 01, the first placement of turned banks, used these halos and ended 8.85 ns short on a write-data path whose gates drive long wires unbuffered::

    Startpoint: g_lane[1].u_lane.out_tag[11]$_DFF_P_
    Endpoint: g_bank[3].u_bank.write_data[30]$_DFF_P_
       5.978    9.142 ^ _067882_/Y (sky130_fd_sc_hd__a221oi_1)
       5.973   15.116 v _067883_/Y (sky130_fd_sc_hd__o2111ai_1)
              -8.854   slack (VIOLATED)

The halos took away so many rows that repair had no room to insert the buffers. With the plan's halos every candidate loses more than a third of the area outside the macros (about 1,035,000 um2), and the cells after repair need more than what is left:

.. list-table::
   :header-rows: 1

   * - Run
     - Halos (um)
     - Halos and short rows (um2)
     - Rows (um2)
     - WNS (ns)
     - Density
   * - 02, ring A
     - 20 / 10
     - 350,405
     - 684,084
     - -20.308
     - 82 to 100%
   * - 04, columns A
     - 20 / 10
     - 372,371
     - 663,469
     - -5.325
     - 62 to 98%
   * - 03 and 05, rev B
     - 20 / 10
     - 349,639 and 369,308
     - 596,755 and 574,674
     - failed
     - 
   * - 06, ring A
     - 10 / 5
     - 182,916
     - 851,573
     - 0.587
     - 66 to 88%
   * - 08, columns A
     - 10 / 5
     - 180,571
     - 855,269
     - 0.377
     - 56 to 85%

Both rev B runs stopped in legalization, 10,404 and 12,986 sites short (``DPL-0036``). The plan sized its halos when it expected 1.0 mm2 of cells in a 4.8 mm2 core, where the macros took three fifths of the core. The netlist has half those cells, so the core shrank to 3.88 mm2 while the macros did not, and they now cover 73% of it.

We now use 10 um along stretches of connected pins and 5 um along the rest of each outline. The pins of an SRAM are on met3 and met4 and reach the macro edge, so 10 um leaves about 14 met3 tracks and 21 met2 tracks of clear space in front of each pin. This halves the area lost and lets every candidate place at both outlines.

Even so, the plan's limit of 65% in every region is missed. The chosen floorplan places its regions at 56% to 85% in rev A and 61% to 93% in rev B. Repair adds about 21% to the cell area, and even without repair the cells and taps would fill 64% of the rows. What would bring the density down is discussed in overflow.rst. The detailed router has not yet run, so whether 10 um is enough for pin access is not checked.
