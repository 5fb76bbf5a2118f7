Compact regions
===============

The third attempt at the 52% outline, after columns and ring (candidates.rst), tried to keep each unit of the logic in one compact place along the data flow. Overflow.rst had traced the overflow to the placer spreading every lane over every channel, so we held the units in placement regions while global placement ran.

How the regions are made
------------------------

Synthesis keeps names only on registers, so the floorplan first gives every gate to a unit: each gate takes the unit that most of its neighbours have, over nets of up to 24 pins, repeated until nothing changes (five passes). Seven units get a region: the four lanes, each with its post slice, the sequencer, the accumulator and the output FIFO. Their cell areas at the floorplan are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (um2)
     - Seed
   * - each lane with its post slice
     - 81,800 to 85,100
     - where the channel between two columns meets the columns' middle gap, so that each lane sits next to two columns' read ports
   * - sequencer
     - 41,400
     - between the lower two tables
   * - accumulator
     - 36,200
     - the west edge, at the height of the ``cnt_*`` pins
   * - output FIFO
     - 66,300
     - the east edge, at the height of the ``bin_*`` pins

Each region grows from its seed over 20 um tiles, one ring of tiles per round for every unit at once, around the macros, until its rows hold its cells at 75%. The regions hold global placement only. They are removed before repair, so that repair buffers are legalized next to their nets, which a full fence would not allow. The code stays in flow/regions.tcl behind ``GUIDES``, which is 0 by default.

Result
------

The regions made every figure worse. At 52% the rows next to the read ports cannot hold a lane. The middle gap of the columns is only 132.9 um high with the current netlist (the core came out 2.7 um lower, which drops the upper banks one strap period), so each lane region grew up and down the 41.5 um channels between the columns to the north and south edges. The lanes then spread over 300 to 400 um (one standard deviation) north to south, the sequencer and output FIFO over 285 and 515 um, and global placement ended with 7.2 m of half-perimeter wire against 3.9 m without regions::

    guide_lane1          n  9818 mean    958    862 sd   110   415 region bbox    726      5   1226   1613 boxes 81
    guide_output         n  4030 mean   2346   1010 sd    76   515 region bbox   2086      5   2416   1613 boxes 81

Setup slack after repair was -4.0 ns, at a post slice's partial product register (``g_lane[1].u_post.partial_low[35]``). The same regions on larger outlines gave less overflow than at 52% but more than the same outline without them:

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - Regions
     - Placed WNS (ns)
     - Usage met1 / met2 / met3 / met4
     - Overflow
   * - 21
     - 52%
     - none
     - 0.320
     - 131 / 127 / 110 / 85%
     - 271,884
   * - 22
     - 52%
     - compact
     - -4.001
     - 247 / 277 / 170 / 188%
     - 925,614
   * - 26
     - 40%
     - none
     - 0.542
     - 105 / 105 / 85 / 70%
     - 217,897
   * - 23
     - 40%
     - compact
     - 0.488
     - 149 / 137 / 123 / 105%
     - 548,729
   * - 24
     - 35%
     - compact
     - 0.342
     - 135 / 103 / 105 / 76%
     - 457,542
   * - 27
     - 30%
     - none
     - 0.279
     - 88 / 83 / 73 / 52%
     - 166,163
   * - 25
     - 30%
     - compact
     - 0.590
     - 115 / 88 / 90 / 62%
     - 385,795

With regions the congestion moves to where the regions meet the north strip and the west edge channel, which now carry the lanes' own wires as well as the through traffic. The maps are 100 um squares of the global router's report (its first 20,000 congested cells), north at the top, darker for more::

    run 21, no regions                run 22, compact regions

      ................ .             ................... ..
    . ......--:-...... .            ..:-=++*%@%%##*+=-:.    .
        ..   :    :                 .  .::.:-=:...-.: ..    .
        ..   :    :        .        .   ....:-.  .-..  .    .
             :   .:                 :   .. ..-.   -..  .
        .....=-::-=.                -   :. ..=:...-    .
    .   ....-#===**-.  .   ..       =.  :....::....    .    .
    .   ...:+@*=-*@*:. :   ..       +:  .:..:=-...-.   .    .
    :...:=-==#*-:=#+-:.:.. ..       *:..:=----....:.....   ..
    :::--+*====..:====:......       *----=--::.   .....     .
    -....-:..=.  :=:...:   :.       *:..... .=:. .-.   .   ..
    -.. ... .::...:..  .   ..       *.    ...=:.....   .    .
    :   ..   ... ..    .   .        *        -:....
    .   ..   :    :    .            *        .:
        ..   .    .                 +        ..
        ..   ...  .                 -        :.   .
         .....+:............        .................

We did not try fences that exclude other cells (the repair buffers would have been pushed out of them), nor regions drawn by hand. Neither changes the cause: the free rows near the read ports are a fraction of what a lane needs, and the east-west nets all pass the rescale table (outline_sweep.rst). The 52% outline is therefore listed as missed after three attempts, with its best figure from run 21.

Runs 22 to 25 are rebuilt with ``GUIDES=1``, for example ``make BUILD=build/study/guides40 GUIDES=1 UTIL_A=40 UTIL_B=43.85 place groute``.
