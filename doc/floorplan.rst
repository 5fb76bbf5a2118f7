ftdmx floorplan
===============

The eight frame banks stand turned by 90 degrees in four columns of two, with a passage between the lower and the upper row that runs from the west edge to the east edge, narrowed where it passes the table column. The three tables stand in a column of their own between the second and the third bank column. Each tile is a quadrant: tile 0 owns the lower banks of the two western columns, tile 1 their upper banks, and tiles 2 and 3 the same in the east. A tile's lane, post slice and accumulator slice settle in the passage between its banks, and its bank registers along the channels beside them. The two columns of each tile face their write ports (port 0) across the channel between them. Rev A's core is 2672.14 by 1784.32 um, and rev B's is 38.08 um shorter.

.. image:: ../runs/tiles_a_place.png

The picture is the placed rev A layout of release 1.2 (runs/tiles_a_place.png, run 141, drawn by ``make pictures``). The layout scripts are flow/macros_tiles.tcl, flow/floorplan.tcl, flow/pins.tcl, flow/regions.tcl, flow/pdn.tcl, flow/pin_registers.tcl and the stage scripts, with their settings in flow/floorplan.mk and flow/place.mk. The study that chose this arrangement is runs/tiles_study.rst, and the outline comes from runs/area_recovery.rst.

Outline
-------

The specification defines utilization as the standard-cell area of the synthesized netlist with scan flops over the core area outside the macro outlines. The flow measures the cell area on every run, with each flop counted as its scan twin, and sizes the core from it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - cells with scan flops
     - 516,553 um2
     - 44,285 cells, 10,482 of them flops
   * - macros
     - 2,848,445 um2
     - 8 banks of 683.10 x 416.54 um and 3 tables of 479.78 x 397.50 um
   * - area outside the macros, rev A
     - 1,913,159 um2
     - 516,553 / 0.27
   * - core, rev A
     - 2672.14 x 1784.32 um
     - the square root of 1.5 times the core area on the 0.46 um site grid, and the height in whole 2.72 um rows
   * - north strip given up in rev B
     - 38.08 um
     - the specification's strip, 36.30 um (the 52% and 57% cores over the 52% core's width), rounded up to whole rows
   * - core, rev B
     - 2672.14 x 1746.24 um
     - rev A less the strip

The die adds 5.52 um at the west and east and 5.44 um at the south and north. The measured utilization is 26.9% in rev A and 28.4% in rev B. Rev B gives up the specification's strip below whatever outline rev A takes, so its outline follows from rev A's and has no setting of its own.

The limits set a goal on the die area of each revision, from the outline that the specification's starting utilization gives with the same frozen cell area. Both outlines are given here, the specification's and the one that routes:

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Die (um2)
     - Utilization
   * - rev A at the specification's 52%
     - 2,400.6 x 1,600.4
     - about 3,885,800 (goal at most 3,890,000)
     - 52%
   * - rev B at the specification's 57%
     - 2,400.6 x 1,564.1
     - about 3,798,300 (goal at most 3,800,000)
     - 57%
   * - rev A as laid out
     - 2,672.14 x 1,784.32
     - 4,816,845 (2,683.18 x 1,795.20 um)
     - 26.9%
   * - rev B as laid out
     - 2,672.14 x 1,746.24
     - 4,714,669 (2,683.18 x 1,757.12 um)
     - 28.4%

The laid-out dies are 24% over their goals in both revisions. Both goals stand in signoff/pending beside the utilization row, for the cause given below.

The specification asks for 52% and 57%. At 52% the macros cover 74% of the core, the channels between the columns are 48.6 um wide and the passage 220 um tall, and the table column leaves the passage open over only its upper 25 um. Three arrangements overflowed there (runs/tiles_study.rst), and three further attempts from 30% down (runs/area_recovery.rst) found 27% to be the smallest outline at which both revisions sign off. At 28% both route, but rev B's setup does not close. The utilization target is therefore missed, and signoff/pending lists it.

Macros
------

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Lower left (um)
   * - banks 0 and 2 (tiles 0 and 1), west column
     - MYR90, R90
     - (35.52, 13.44), (35.52, 1098.64)
   * - banks 1 and 3 (tiles 0 and 1)
     - R270, MXR90
     - (568.61, 13.44), (568.61, 1098.64)
   * - rescale table, twiddle copy 0, twiddle copy 1
     - R0, R0, R270
     - (1101.70, 51.80), (1101.70, 493.40), (1142.84, 1261.42)
   * - banks 4 and 6 (tiles 2 and 3)
     - MYR90, R90
     - (1698.03, 13.44), (1698.03, 1098.64)
   * - banks 5 and 7 (tiles 2 and 3), east column
     - R270, MXR90
     - (2231.12, 13.44), (2231.12, 1098.64)

A turned bank has its read data (port 1) on one long side, its write data and second read port (port 0) on the other, and its address and select pins at the short ends, port 0's at one end and most of port 1's (five address bits and the select) at the other. Every bank turns its port 0 address end towards the passage, so the address registers and the shorter wires sit there, and port 1's address end lies 8 um from the south or north core edge, where its registers have no rows and stand in the channels. The two columns of a tile face their port 0 data sides across the channel between them, where the write and second-read registers of both banks stand, and their port 1 sides face the channels outside the pair. The columns stand 30 um from the west and east core edges with four gaps of 116.6 um between them and the table column. The lower row stands 8 um above the south edge, and the upper row as high as rev A allows, which leaves a passage from 696.54 to 1098.64 um (rev B: to 1060.53 um).

The channel inside a pair thus carries two port 0 sides (136 data pins and two address ends a row), while the channels outside it carry 32 pins each. Facing every port 0 towards the nearer core edge instead (``PORT0_FACING = edge``, with 60 um edge channels) evens that out and routed rev B at 28%, but it drew one lane to the west edge, where rev B's setup did not close, so it is a setting and off (runs/area_recovery.rst, rows P1 to P6 of doc/design_review.rst).

Three tables do not fit in one column outside the passage, because a column of the core's height holds one table below and one above it. The rescale table therefore stands 46.4 um above the south edge with its write port facing the register interface, twiddle copy 0 stands 44.1 um above it with its read port facing the passage (both 40 um, raised to the grid rule below), and twiddle copy 1 stands turned at the north end with its read port facing the eastern tiles. The stack ends at 890.9 um, so the nets that cross the middle of the block pass the table column between 890.9 and 1261.4 um (rev B: 1225.9 um). The unturned tables keep their top edges 0.8 um above a multiple of 6.9 um, a rule that earlier routes of this kit's SRAMs needed.

Halos, regions and blockages
----------------------------

Rows are cut and hard placement blockages drawn 10 um deep along every stretch of connected signal pins and 5 um deep along the rest of each macro (runs/halos.rst). They take 179,008 um2 and leave 1,740,499 um2 of rows in rev A.

Only a few units are held in regions, which are fences:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Place
   * - feed_west, feed_east
     - the two feedthrough stages
     - 60 um wide at the west and east core edges, over the raw pins' height and 10 um more
   * - csr
     - the register interface
     - the south 450 um of the two channels beside the table column, 30 um clear of the bank columns
   * - sequencer
     - the sequencer
     - the table column above the lower stack, 30 um clear of copy 0's read registers

Synthesis names only registers, so each gate joins the unit of most of its neighbours. The tiles themselves are held nowhere, because every layout tried with tile regions routed worse (runs/tiles_study.rst). Soft blockages keep global placement out of the last 40 um of every channel at both edges of the passage, where the channel's wires turn into it.

After the first global placement each SRAM read register is moved beside its data pin, just outside the pin halo, and held there while placement goes on, because the macros drive their read data after the falling edge and their data pins may drive only about 27 fF. The write-data and mask registers can be moved in the same way (``PIN_REGISTERS = read write``). With port 0 facing the core edges at 28%, the placer had put some of bank 0's write registers in the channel east of the bank, and their nets ran round the bank on met4 into pins that sign-off found over the antenna limit. With the pairs facing, the setting is off.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Position
   * - west
     - ``raw_in_*``, then ``cnt_*``
     - met3 on every track (0.68 um) from y = 968.0 um down, inside rev B's passage
   * - east
     - ``raw_out_*``, then ``bin_*``
     - met3 on every track, each ``raw_out_data[i]`` at the height of ``raw_in_data[i]``, down to 789.1 um
   * - south
     - AXI4-Lite, ``irq`` and the scan and test pins, with ``core_rst_n``, ``core_clk``, ``cfg_clk`` and ``cfg_rst_n`` nearest the centre
     - met2 at 0.92 um in the mouths of the two channels beside the table column
   * - north
     - ``gate_sweep_start``, ``gate_step``
     - met2 at 1300 and 1340 um from the west die edge, on the north edge of each revision

Every west, east and south pin lies inside rev B's core, so rev B keeps them where rev A has them.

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
     - 1.6 um straps running east-west over the whole block in sets of four every 54.26 um in rev A and 55.11 um in rev B, out to the west and east die edges where the block is fed

An SRAM's supply pins form a ring just inside its outline: met4 bars along two opposite sides and met3 bars along the other two. Turned, the met4 bars run east-west, parallel to the met5 straps, so a strap joins them only if it lies exactly over them. Each met5 period holds a VSS strap with a VDD strap 3.40 um above it, over a turned SRAM's lower bars, and a VDD-VSS pair higher up, over a bank's upper bars. The floorplan fits the period to the bank columns: the upper row stands a whole number of periods above the lower one, and the period is the one near 54.4 um that makes that so (54.26 um and 20 periods in rev A, 55.11 um and 19 periods in rev B), so the passage loses no height to the lattice. The two revisions therefore feed met5 at different heights along the west and east die edges, and the integration notes give both. Rev B's upper row stands 38.11 um lower than rev A's, not exactly the strip, because it too sits on the lattice. Twiddle copy 1, the one other turned macro, steps down onto the lattice. The grid script stops on an SRAM supply pin without vias. Every turned bank's pin has two via arrays of 254 to 258 cuts, and each unturned table's pin 28 single vias.

Placement, clock tree and routing
---------------------------------

Placement spreads the cells, moves the SRAM read registers to their pins, stitches the 16 scan chains by location and places again, with timing and routability. A buffer goes on every port, and repair and legalization run twice. The clock tree stage builds both trees, hangs each SRAM clock pin on the leaf of its own wrapper's nearest clock gate, balances cfg_clk to core_clk at the crossing registers with delay cells at the cfg_clk root, and repairs setup and hold at ss_100C_1v60 and ff_n40C_1v95. Routing uses met1 to met4 with antenna repair on the global routes. Three ECO rounds then repair slew, load, setup and hold on sign-off's extraction of the wires that the round before left, and route the changed nets again.

Rev B is not placed afresh. Its cells start at rev A's global placement, with the lower half of the block unchanged, everything from the upper bank row up moved down with that row, and the passage between pressed together in proportion, and only legalization moves them (flow/seed_place.tcl). A fresh placement of the shorter outline put tile 3's accumulator slice at the north ends of the channels beside bank 6, whose two halves could then meet only over the bank's north end, and that cost release 1.0 its rev B setup (runs/signoff_revb.rst). Rev B's clock tree takes the cell families that the tree builder picks for rev A, and its leaves span at most 300 um. The figures of each layout are in runs/README.rst and the sign-off records.
