Three bands
===========

The plan's first candidate puts the macros in three bands of unturned SRAMs. The south row holds banks 0 to 2 and twiddle copy 1 in R0, and the north row holds banks 5 to 7 and twiddle copy 0 in MX, so both rows have their read ports (port 1) toward the middle band. The middle band holds bank 3, the rescale table and bank 4 in R0, with the lanes, crossbar, post slices, accumulator, sequencer and output FIFO around them. The layout script is flow/macros_bands.tcl, and the pins, regions and power grid are those of the other candidates.

.. image:: bands_a_place.png

Run 37, rev A, at placement (bands_a_place.png).

Outline
-------

An outer row is 3 x 683.10 + 479.78 = 2529.08 um of macros. It stands flush with the west and east core edges, because rows beside it would be too short for taps. About 350 nets cross the south row and 240 the north row, and at about 2.1 usable met2 and met4 tracks per um they need about 170 um of gaps. The core must therefore be about 2700 um wide, and at an aspect of 1.6 that is 31% utilization. Rev B keeps the width and the ratio between the outlines, so ``UTIL_B`` is 31 x 57 / 52 = 33.98%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - core, rev A
     - 2703.42 x 1691.84 um (30.9% measured)
   * - core, rev B
     - 2703.42 x 1634.72 um (33.9% measured), a north strip of 57.12 um (21 rows)
   * - row gaps
     - 174.3 um in all, 43.6, 87.2 and 43.6 um from west to east
   * - south row
     - 67.26 to 483.80 um, above a 61.8 um strip for the register interface and the bank write registers
   * - north row
     - 1171.26 to 1587.80 um, 52.4 um below the rev B edge
   * - middle band
     - 687.5 um between the rows, with a 135.5 um channel above and below bank 3, the table and bank 4
   * - middle band edges and gaps
     - 150 um at the west and east edges, 278.7 um on each side of the rescale table
   * - west and east pins
     - 559.3 to 1095.8 um, inside the middle band

The power grid needs no lattice here. Every SRAM is unturned, so its met4 supply bars run north-south and every met5 strap crosses them, with 30 vias on each bank pin and 28 on each table pin.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Rev
     - Placed WNS (ns)
     - WNS at global route (ns)
     - Overflow met1 / met2 / met3 / met4
     - Overflow
     - Density
   * - 35
     - equal row gaps of 57.7 um
     - A
     - 0.419
     - -2.807
     - 58,034 / 36,189 / 23,892 / 13,931
     - 132,046
     - 1.8 to 65.9%
   * - 36
     - as 35, target density 0.45
     - A
     - 0.546
     - -2.738
     - 58,070 / 55,121 / 21,045 / 28,244
     - 162,480
     - 24.2 to 48.8%
   * - 37
     - as 35, row gaps 43.6 / 87.2 / 43.6 um
     - A
     - 0.435
     - -1.477
     - 51,203 / 31,593 / 22,170 / 11,760
     - 116,726
     - 1.8 to 61.3%
   * - 38
     - as 37
     - B
     - 0.586
     - -2.039
     - 59,018 / 33,466 / 21,318 / 11,922
     - 125,724
     - 1.9 to 61.9%
   * - 39
     - probe: as 37 at an aspect of 1.5 (26.4%)
     - A
     - 0.551
     - -2.655
     - 36,570 / 21,458 / 9,163 / 3,484
     - 70,675
     - 1.8 to 65.5%

Run 35 placed with room to spare, but global routing overflowed by 132,046 track-edges. The router named the top of the south row's centre gap as the tightest place::

    [INFO GRT-9011] Tightest area (1490.4, 441.6) (1518.0, 469.2) um: 586% of what detailed routing can fill; 27.5% of the die is above 100%.

The logic gathers around the rescale table in the middle of the block, where the four lanes and the crossbar meet the read data of all eight banks. A lower target density (run 36) spread the cells over the empty strips and made every layer worse. The centre gap of each outer row carries the register interface's links to the core, the clock trunk, the resets and the twiddle writes, besides the write ports of its neighbours, so run 37 gave it twice the share of the other two gaps. That took a tenth off the overflow and brought every region under the plan's 65%.

The congestion map of run 37 below is drawn as in candidates.rst, in 100 um squares from the west edge, with north at the top and the two empty top rows left out (``@`` is 2851 track-edges in one square). What is left sits at the mouths of the two centre gaps and in the channels between the rows and the rescale table, near x = 1300 to 1600 um::

                  :
                  - ...
          ..    ..+....
          .:.   .:#::...:
         .:*+-+++*@#=:-:-.
         .:++=%#+**#+.=:-.   ..
           ..-+. ......
            ..=........
            :-=...:.:..
      ...:::==#+-=++*....
     ..::-==*.+##%@@=.:...
     .....:-:.::-=#+-..::
          .:    ..:..  ..
          ..      .
          .       ......
                 .:.

Run 39 made the core 111 um taller at the same width and still overflowed by 70,675, again tightest at the south row's centre gap (273%). The worst paths at global route are long wires into the bank write registers and the accumulator, for example ``g_bank[0].u_bank.write_data[10]`` at -1.48 ns in run 37.

Outcome
-------

Bands does not route at the smallest outline that fits it. It overflows 30% less than the columns floorplan at about the same outline (run 27, 166,163 at 30%), and keeps every region under 65%, but the middle of the block, around the rescale table, still asks for about twice the tracks that it has. The default stays columns at the specification's outline (flow/floorplan.mk). The three middle macros cannot stand in one row without one of them near the centre of the block, so a layout that routes needs the table out of the middle band or fewer east-west nets, which are changes of the architecture.

Not run: the clock tree, detailed routing, hold, the pin comparison between the revisions and the early sign-off checks. The runs are rebuilt with, for example, ``make BUILD=build/bands CANDIDATE=bands ASPECT=1.6 UTIL_A=31 UTIL_B=33.98 place groute``, with ``PLACE_DENSITY=0.45`` for run 36, ``ROW_GAP_WEIGHTS="1 1 1"`` for run 35, ``REV=B`` for run 38, and ``ASPECT=1.5 UTIL_A=26.4 UTIL_B=28.94`` for run 39.
