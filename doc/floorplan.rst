ftdmx floorplan
===============

The eight frame banks stand turned by 90 degrees in four two-high columns, two columns at each side, and the three tables are stacked in a column of their own in the middle. The logic fills the channels between the columns, the gap that runs east to west through the middle of every column, and the strips at the edges. Every bank's read port faces the middle of the block. The rev A core is 2410.40 by 1607.52 um, and rev B keeps every macro and every west, east and south pin where rev A has them.

.. image:: ../runs/columns_a_place.png

The picture is the placed rev A layout (runs/columns_a_place.png). The study that chose this arrangement over the other candidate is recorded in runs/README.rst, and the layout scripts are flow/macros_columns.tcl, flow/floorplan.tcl, flow/pins.tcl, flow/regions.tcl and flow/pdn.tcl.

Outline
-------

The specification defines utilization as the standard-cell area of the synthesized netlist with scan flops over the core area outside the macro outlines. The flow measures the cell area on every run, with each flop counted as its scan twin, and sizes the core from it, so the outline follows the netlist until the RTL is frozen. With the netlist of the last run the sizes are:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - cells with scan flops
     - 533,136 um2
     - 47,491 cells, 10,272 of them flops
   * - macros
     - 2,848,445 um2
     - 8 banks of 683.10 x 416.54 um and 3 tables of 479.78 x 397.50 um
   * - area outside the macros, rev A
     - 1,025,262 um2
     - 533,136 / 0.52
   * - core area, rev A
     - 3,873,707 um2
     - macros plus the area outside them
   * - core width
     - 2410.40 um
     - square root of 1.5 times the core area, on the 0.46 um site grid
   * - core height, rev A
     - 1607.52 um
     - core area over the width, rounded up to whole rows of 2.72 um (591 rows)
   * - area outside the macros, rev B
     - 935,326 um2
     - 533,136 / 0.57
   * - north strip given up in rev B
     - 38.08 um
     - the 89,936 um2 difference over the width, to the nearest row (14 rows)
   * - core height, rev B
     - 1569.44 um
     - rev A height less the strip

The measured utilization is 51.9% for rev A and 57.0% for rev B. The die adds 5.52 um at the west and east and 5.44 um at the south and north, so the rev A die is 2421.44 by 1618.40 um.

We use the plan's aspect of 1.5. At 1.6 the same columns fit with 20 um wider channels and placed with more slack, but global routing overflowed more (see the study).

Macros
------

A row of three banks and a table needs 3 x 683.10 + 479.78 = 2529 um before any gap, wider than the core can be at an aspect of 1.6. Turned, a bank is 416.54 um wide and 683.10 um tall, so four columns of banks and the table column take 4 x 416.54 + 479.78 = 2146 um of the 2410 um width. The spare 264 um gives a 50 um channel at each edge and four gaps of 41.1 um.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Lower left (um)
     - Read port faces
   * - banks 0 and 4
     - R270, MXR90
     - (55.52, 13.44), (55.52, 829.44)
     - east
   * - banks 1 and 5
     - R270, MXR90
     - (513.17, 13.44), (513.17, 829.44)
     - east
   * - twiddle copy 1, rescale, twiddle copy 0
     - R0, R0, MX
     - (970.83, 65.60), (970.83, 596.90), (970.83, 1121.30)
     - north, north, south
   * - banks 2 and 6
     - MYR90, R90
     - (1491.73, 13.44), (1491.73, 829.44)
     - west
   * - banks 3 and 7
     - MYR90, R90
     - (1949.38, 13.44), (1949.38, 829.44)
     - west

A turned bank has its read data (port 1) on one long side and its write data and address (port 0) on the other, so each channel between two columns holds the read registers of one column and the write registers of the next. The short sides carry only a few address and select pins, which is why the lower banks stand only 8 um above the core edge. The lower and upper bank of a column must be a whole number of met5 strap periods apart (see Power grid), so the upper banks stand as high as the lattice allows below the rev B edge, 62.3 um below it with the present netlist, and the middle gap is 132.9 um. Note that this gap comes in steps of 54.4 um. The previous netlist gave a rev B core 2.7 um taller, which was enough for a gap of 187.3 um, and the floorplan log shows the step as upper banks 54.4 um lower.

The tables keep the rule that an unturned SRAM's top edge lies 0.8 um above a multiple of 6.9 um, with gaps of 133.8 and 126.9 um between them. Three tables are 1192.5 um tall, and each half of the table column beside a bank holds only one, so the rescale table stands across the columns' middle gap at every outline. East-west nets pass it through the gaps between the tables or the 41.1 um channels beside the table column. That is where global routing overflows most, and where the detailed router fails (runs/clock_tree_route.rst).

Halos
-----

Rows are cut and hard placement blockages drawn 10 um deep along every stretch of connected signal pins (pins less than 20 um apart form one stretch) and 5 um deep along the rest of each macro. The plan asked for 20 um and 10 um. At that size the halos and the row pieces too short for taps took 372,000 um2 of the 1,036,000 um2 outside the macros, rev B could not be legalized at all, and rev A placed with a slack of -5.3 ns behind overfull channels. The smaller halos take 180,012 um2 and leave 855,088 um2 of rows in rev A (763,247 um2 in rev B).

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Position
   * - west
     - ``raw_in_*``, then ``cnt_*``
     - met3 at a 2.04 um pitch from y = 893.86 down to 489.94 um, the feedthrough centred on the columns' middle gap
   * - east
     - ``raw_out_*``, then ``bin_*``
     - met3 at the same pitch, each ``raw_out_data[i]`` at the height of ``raw_in_data[i]``, down to 357.34 um
   * - south
     - AXI4-Lite, ``irq``, scan and test pins, with ``core_rst_n``, ``core_clk``, ``cfg_clk`` and ``cfg_rst_n`` in the middle
     - met2 at 2.76 um from about x = 1008 to 1411 um, under the table column
   * - north
     - ``gate_sweep_start``, ``gate_step``
     - met2 at 1300 and 1340 um from the west die edge, on the north edge of each revision

Every west, east and south pin lies below the rev B edge, so rev B reuses them unchanged.

Regions
-------

The two feedthrough stages are held in placement regions 30 um wide at the west and east core edges, spanning the raw pins' height and 10 um more at each end. The register interface's registers (``u_csr``) are held in a region 300 by 50 um at the south edge above the clock and reset pins. The regions are fences, so other cells stay out of them, and they are sized to be about a third to a half full.

The floorplan can also hold the lanes, the sequencer, the accumulator and the output FIFO in compact regions while global placement runs (``GUIDES=1``). Each gate is given the unit of most of its neighbours, since synthesis names only the registers, and each region grows from a seed next to the unit's read ports or pins until its rows hold its cells at 75%. The regions are removed before repair. They are off by default because they made overflow worse at every outline tried (runs/compact_regions.rst).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - met1
     - 0.48 um rails along the rows
   * - met4
     - 1.6 um straps at a 27.14 um pitch, running north-south, cut around the macros
   * - met5
     - 1.6 um straps running east-west over the whole block, in sets of four every 54.4 um, out to the west and east die edges where the block is fed

An SRAM's supply pins form a ring just inside its outline: met4 bars along two opposite sides and met3 bars along the other two, with ``vssd1`` outside ``vccd1``. Unturned, the met4 bars run north-south and every met5 strap crosses them. Turned, they run east-west, parallel to the met5 straps, so a strap joins them only if it lies exactly over them. From each end of a bank, ``vssd1`` is the bar from 1.36 to 3.10 um and ``vccd1`` the bar from 4.76 to 6.50 um, so their centres are 3.40 um apart. Each met5 period therefore holds a VSS strap with a VDD strap 3.40 um above it (over a bank's lower bars) and, 22.44 um higher, a VDD strap with a VSS strap 3.40 um above it (over the upper bars). The second pair sits 22.44 um up because the upper bars' centres are 675.24 um = 12 x 54.4 + 22.44 um above the lower ones. The grid script takes the pattern's offset from the first turned bank and stops if any other turned bank lies off the lattice.

After the grid is built the script counts the vias on every SRAM supply pin and stops on a pin without one. Each supply pin of a turned bank has two via arrays (one per end) of 254 to 258 cuts each, and each table pin has 28 to 30 single vias. Both nets pass the grid's connectivity check.

Placement
---------

The flow places with a first spread, stitches the 16 scan chains by location, and places again with timing. It then repairs slews, loads and setup, legalizes, and repairs and legalizes once more, because legalization moves repeaters of the long wires out of crowded channels. The clocks are ideal until the clock tree is built.

.. list-table::
   :header-rows: 1

   * - Rev A at placement
     - Value
   * - setup WNS and TNS at ss_100C_1v60
     - 0.320 ns and 0
   * - cells and taps
     - 601,126 um2, 71.1% of the rows
   * - regions
     - 53% to 74% full
   * - global-route overflow
     - 271,884 track-edges (met1 131%, met2 127%, met3 110%, met4 85% of capacity)

The placed slack meets the plan's limit of 5% of the period (-0.48 ns). Two limits are missed, and the runs show why. Repair adds about a tenth to the cell area, mostly buffers for the long wires between the banks and the lanes, so the regions are up to 74% full against the plan's 65%. Global routing overflows in the columns' middle gap and around the table column, where every east-west net and most bank-to-lane nets cross, and the logic is spread over every channel of the block.

The specification's 52% stays the default outline although it does not route. Three floorplans were tried at it (columns, ring, and columns with compact regions), and a sweep of the columns floorplan down to 15% utilization still overflowed by 27,564 track-edges, so a larger outline is no cure (runs/outline_sweep.rst). The utilization target is listed as missed with run 21 as its best figure. The plan's three bands of unturned macros (``CANDIDATE=bands``) need a core about 2700 um wide, which is 31% utilization at an aspect of 1.6. There they overflowed by 116,726 track-edges, less than the columns at a like outline but still far from routing, so they did not replace the columns (runs/bands.rst).

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built, so that the tree builder does not give them a tree of their own, and each joins the leaf that clocks the nearest clock gate of its own bank or table afterwards. The cfg_clk tree is much shorter than the core_clk tree, so delay cells (``CLOCK_BALANCE_CELL``) go in at its root until cfg_clk reaches the core_clk registers of the register interface, which exchange data with it, within half a cell's delay. The constraints are then read again with the tree in the port budgets, and repair buffers the scan enable and repairs slews, loads, setup and hold with a 0.05 ns hold margin, at ss_100C_1v60 and ff_n40C_1v95 together.

.. list-table::
   :header-rows: 1

   * - Rev A after the clock tree (estimates)
     - Value
   * - core_clk latency and skew at ss_100C_1v60
     - 2.94 to 3.56 ns, 613 ps
   * - cfg_clk against core_clk at the crossing registers
     - 0.152 ns later, with 4 delay cells
   * - setup WNS and TNS at ss_100C_1v60
     - 0.26 ns and 0
   * - hold WNS at ff_n40C_1v95
     - 0.05 ns

Routing
-------

Routing uses met1 to met4. Global routing keeps the capacity adjustments of placement, antenna repair runs on the global routes with a 30% margin below the allowed ratios, the detailed router runs, and filler cells go in. The stage writes route.odb and route.def for sign-off when it finishes. At the 52% outline the detailed router leaves 480,347 violations, mostly shorts on met4 over the rescale table, so the stage stops before extraction and writes neither (runs/clock_tree_route.rst). A long route can be ended early by creating ``route.stop`` in the stage folder.
