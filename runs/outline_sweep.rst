Outline sweep
=============

With 52% missed after three attempts (compact_regions.rst), we looked for the smallest outline of the columns floorplan that routes globally. Every run keeps the floorplan scripts and settings of the default build and changes only ``UTIL_A`` and ``UTIL_B``. Rev B keeps the specification's ratio between the two outlines, so ``UTIL_B`` is ``UTIL_A`` x 57 / 52 and the north strip is the difference between the two cores at that step. Only rev A was placed and routed.

.. list-table::
   :header-rows: 1

   * - Run
     - UTIL_A / UTIL_B (%)
     - Core (um)
     - Middle gap (um)
     - Placed WNS (ns)
     - WNS at global route (ns)
     - Usage met1 / met2 / met3 / met4
     - Overflow
   * - 21
     - 52 / 57
     - 2410.40 x 1607.52
     - 132.9
     - 0.320
     - -1.339
     - 131 / 127 / 110 / 85%
     - 271,884
   * - 26
     - 40 / 43.85
     - 2504.24 x 1670.08
     - 187.3
     - 0.542
     - -1.991
     - 105 / 105 / 85 / 70%
     - 217,897
   * - 27
     - 30 / 32.88
     - 2633.96 x 1757.12
     - 296.1
     - 0.279
     - -1.294
     - 88 / 83 / 73 / 52%
     - 166,163
   * - 28
     - 25 / 27.4
     - 2733.32 x 1822.40
     - 350.5
     - 0.567
     - -1.189
     - 62 / 61 / 56 / 38%
     - 102,114
   * - 29
     - 20 / 21.92
     - 2875.92 x 1917.60
     - 404.9
     - 0.539
     - -1.305
     - 54 / 53 / 50 / 31%
     - 75,663
   * - 30
     - 15 / 16.44
     - 3099.02 x 2067.20
     - 568.1
     - 0.574
     - -1.979
     - 37 / 37 / 37 / 20%
     - 27,564

No outline routes. The placer spreads the logic over whatever rows it is given, so the half-perimeter wire stays between 4.2 and 4.8 m at every size, and overflow falls only as fast as the tracks grow. At 15% the core is 6.4 mm2, 1.65 times the 52% core, and the block still overflows by 27,564 track-edges although it uses 37% of its tracks. What is left sits in two places at every size: where the columns' middle gap meets the table column, and along the south edge under the register interface's pins. At 15% (run 30), in 100 um squares::

    [(1700, 500, 1102), (1900, 1200, 1073), (1300, 700, 1066), (1300, 0, 1016), (1800, 700, 1011), (1400, 500, 1003), ...]

The rescale table stands across the middle gap at every outline. Three tables of 397.5 um cannot share the table column with a free passage at the height of the gap, because each half of the column beside a bank is only about 690 um high. Every east-west net of the middle gap, such as a lane's result going to a bank on the far side or a post slice's word going to the output FIFO, must pass the table through a 41.5 to 80 um channel or a gap between two tables. The detailed router of run 21 names the same place (clock_tree_route.rst).

Probes
------

Two probes, not rebuilt by make, put a soft blockage over the whole table column (the channels beside it and the gaps between the tables) to leave its tracks to the through traffic:

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Placed WNS (ns)
     - Overflow
     - Outcome
   * - 31
     - 52%
     - -5.105
     - 421,473
     - the displaced logic overfills the other channels, worse than run 21
   * - 32
     - 40%
     - 0.337
     - 275,294
     - worse than run 26

The middle gap itself is not the limit. With the present netlist it is 132.9 um, one strap period less than before, because the upper banks miss the next step of the lattice by 0.06 um. Run 33 lowered ``STRIP_END`` from 8 to 7.9 um, which restores 187.3 um, and overflowed by 273,504 against 271,884. We kept 8 um.

Decision
--------

A smaller outline of this floorplan does not route, so we keep the specification's 52% and 57% as the default (``UTIL_A`` and ``UTIL_B`` in flow/floorplan.mk). Utilization stays listed as missed with run 21 as its best figure. The floorplan needs the east-west passage that the rescale table blocks, or the changes that overflow.rst lists (a smaller crossbar with two lanes, or fewer and larger banks). Those are changes of the macro arrangement or the architecture and are not tried here.

A run of the sweep is rebuilt with, for example, ``make BUILD=build/study/util30 UTIL_A=30 UTIL_B=32.88 place groute``. All runs read constraints/func.sdc without its ``set_max_transition`` on the SRAM address and mask pins, which the router's timer does not accept on pins (``LAYOUT_SDC``). The SRAM views hold those pins to 0.5 ns by their default limit in any case.
