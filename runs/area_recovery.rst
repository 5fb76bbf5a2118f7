Area recovery toward the specification's outline
=================================================

Release 1.1 met every check at both revisions but the die-area goal: rev A's die was 4,890,778 um2 (25.9%) against at most 3,890,000, and rev B's 4,714,269 um2 (28.5%) against at most 3,800,000. Here we measured how far the outline can shrink with four routing layers, tried three different kinds of change where the router first ran short, and took the smallest outline at which both revisions sign off. Runs 100 to 133 stop at the router's routability check unless the table says otherwise. Runs 134 to 144 went through routing and the ECO rounds.

Rev B's strip
-------------

Rev B used to keep rev A's proportion (UTIL_B = UTIL_A x 57 / 52), which gave up 65.28 um at 26%. The specification defines the strip as the difference between the 52% and 57% outlines, 36.30 um at the frozen cell area, whatever rev A's outline is. The floorplan now derives it from the specification's two utilizations and gives up 38.08 um (14 rows, the fewest whole rows that are not less than the strip). At 26% this alone took rev B's overflow at placement from 11,599 track-edges (run 99) to 7,016 (run 101). It also makes rev B larger than before at any rev A outline below 27%.

The floor
---------

runs/floor_demand.rst counts the Steiner crossings of every channel cut and passage cut of release 1.1's routed rev A, moved to smaller outlines, against the tracks across each cut. Its calibration against the router's check puts the vertical limit (channels and their mouths) between 1.07 and 1.24 and the horizontal one (passage) between 0.84 and 0.91. With those, four layers run out in rev A between 30% and 34%, first at the mouths of the channels beside bank column C, and in rev B between 28.4% and 31.8%, first in the passage east of the T|C mouth. At 52% the mouths need 2.07 times and the passage 1.62 times what has routed, so no arrangement of these macros routes the specification's outline on met1 to met4.

The router's check agreed on where the first crowding lies. In run 107 (30%, rev B) a seventh of the 18,415 violations of its first pass lay in one 100 um square at the west corner of twiddle copy 0's top, where the B|T channel meets the passage, and the next four squares were the east corner and the two channel mouths. The congestion map showed the same two corners in orange, with the A|B and C|D mouths behind them (run 109, 34%).

Steps of the outline with today's flow
--------------------------------------

The first outline study (runs 42 to 74) stopped at the first outline that routed, before rev B's seeded placement, the clock tree's cell families, the trimmed clock leaves and the three ECO rounds. With today's flow the present arrangement passed the check at 27% in both revisions with no violation in its first pass (runs 102 and 103), and at 28% with 2,318 and 3,402 (runs 104 and 105). At 28% rev A then routed to 0 violations, but rev B's detailed route still had 438 after 14 passes and was stopped. At 30% rev B failed the check (run 107), and at 34% both did (runs 108 and 109).

Three attempts
--------------

Each attempt was chosen from a cause that the congestion map or the router's report named, tried at both revisions and judged at placement and at the router's check before any detailed route.

1. **Present arrangement sized from demand.** The map put the pair channels' mouths (two port 0 sides each) ahead of the channels beside the table column (one port 1 side each), so the inner gaps were weighted 3 : 2 : 2 : 3 (runs 110 and 111). The halos were trimmed from 10 and 5 um to 6 and 3 um, which gives the channels more rows (runs 113 and 114), and the lower table stack was lowered 41 um by narrowing its south strip and its middle gap to 20 um, which opens more of the passage through the table column (runs 116 and 117). None passed rev B at 30%, and the lowered stack moved the crowding to the south pins and into the narrowed gap between the rescale table and copy 0. At 34% the weighted gaps left no room for the south pins in the mouths beside the table column, and the floorplan stopped (runs 112 and 115).
2. **Banks in another orientation.** Every bank turns its port 0 side towards the nearer west or east edge instead of across the pair channel, so no channel carries two port 0 sides (136 data pins a row). The edge channels, which now take a port 0 side, grow to 60 um and the inner gaps share the rest 4 : 3 : 3 : 4 (``PORT0_FACING=edge EDGE_CHANNEL=60 COLUMN_GAP_WEIGHTS="4 3 3 4"``). At 30% the A|B channel became the crowded place in rev A (15,409, run 124). At 28% rev B passed the check with no violation in its first pass (run 127), and both revisions routed to 0 violations (runs 126 and 127). At 29% the check passed rev B only narrowly (17,933, run 129). The arrangement was reviewed from the specification and doc/floorplan.rst alone (doc/design_review.rst, rows P1 to P6).
3. **Demand at its cause.** The 129 feedthrough nets cross the block in the passage, and with the pin band centred on rev B's passage the lower half of the band met copy 0's top and turned there. Moving the band to the top of rev B's passage (``PIN_BAND_ALIGN=top``) lets the feedthrough pass the table column without a turn. In rev A at 30% the check stayed the same (4,023, run 118), but in rev B it rose to 24,605 (run 119), now at the west and east pins, where the band met the upper banks' corners. With the lowered stack as well it failed at 30% and 28% (runs 120 to 123).

A fourth change followed the map at 29% in the second attempt's arrangement, where the corners of copy 0's top were orange again. With copy 0 alone at the bottom and copy 1 and the rescale table unturned at the north end (``RESCALE_PLACE=north``), the table column opens over the lower 218 um of rev A's passage instead of its upper 180 um, and the corners cleared. The check passed rev B narrowly (17,104, run 131), now with the crowding spread over the passage and every channel, which is the floor that runs/floor_demand.rst gives for rev B near 30%.

.. list-table::
   :header-rows: 1

   * - Runs
     - Outline (UTIL_A)
     - Arrangement
     - Rev A, first pass of the check
     - Rev B, first pass of the check
   * - 100, 101
     - 26%
     - release 1.1's
     - no violation
     - no violation
   * - 102, 103
     - 27%
     - release 1.1's
     - no violation
     - no violation
   * - 104, 105
     - 28%
     - release 1.1's
     - 2,318
     - 3,402
   * - 126, 127
     - 28%
     - port 0 to the edges
     - 2,468
     - no violation
   * - 128, 129
     - 29%
     - port 0 to the edges
     - 3,563
     - 17,933
   * - 130, 131
     - 29%
     - port 0 to the edges, tables north
     - 4,022
     - 17,104
   * - 106, 107
     - 30%
     - release 1.1's
     - 3,794
     - 18,415 (fails)

Sign-off at 28% and 29%
-----------------------

The second attempt's arrangement at 28% went through a clean-checkout build of commit 9615a30 (runs 134 and 135). Rev A failed two checks. Five SRAM write-data nets of bank 0 broke the antenna side-area ratio on met4 (4,349 against 400), and the core_clk port registers spread 1.13 ns at ss against 0.5 ns (``u_raw_first.out_data[62]`` at 4.50 ns, mean 3.37 ns). The antenna nets ran 1.4 mm from write registers that the placer had put east of bank 0, round the bank, to pins on its west side. Rev B's route gate stopped the build at -0.571 ns of setup on sign-off's extraction, on a multiplier path in tile 1's lane (``partial_high[2][1]`` to ``product[2][31]``). The second ECO round had left +0.034 ns before its own reroute, and the third round then read -0.970 ns. A fourth round on that database made it -0.824 ns, with two pins over the slew limit, and was not kept.

Run 136 gave rev A the clock tree's cell list and 300 um leaves of rev B and routed with diodes only, which left four antenna nets and 0.575 ns of port skew. Runs 137 and 138 held the write-data and mask registers at their pins like the read registers (``PIN_REGISTERS = read write``) and bounded the tree's skew at 0.3 ns (tools/README.rst). Rev A then passed antenna, clocks (16 of 16), the electrical limits and slack on sign-off's extraction, with setup +0.566 ns and hold +0.068 ns. Rev B routed clean after 27 passes, but its ECO rounds read -0.639, +0.109 and -0.991 ns at their starts, and it ended at -2.055 ns on the same lane, with three pins over the slew limit:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -2.0546 ns (at least 0), g_tile[1].u_tile.u_lane.partial_low[2][8]$_DFF_P_/Q
        to g_tile[1].u_tile.u_lane.product[2][31]$_DFF_P_/D; 9 of 21926 endpoints miss, by 11.44 ns in all

In this arrangement tile 1's lane stands at the west edge of the passage, beside the feedthrough region and the west pins (its multiplier between x = 22 and 146 um), where the passage is full. The ECO rounds resize and reroute cells of that multiplier, and each reroute leaves it a nanosecond or more short. At 29% (runs 139 and 140, tables north, the tree settings of run 136) both revisions routed clean, but sign-off's setup before the second ECO round was -0.955 ns in rev A and -2.601 ns in rev B, worse than before the first, and the runs were stopped.

The outline
-----------

At 27% with release 1.1's arrangement and the specification's strip (runs 141 and 142, a clean-checkout build of commit 6319728, whose settings commit 6f27987 rebuilds byte for byte through the clock tree), both revisions meet every check that release 1.1 meets. Only the die-area goal stays open, and the record figures moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 98, 99)
     - Runs 141, 142
   * - rev A die
     - 4,890,778 um2, 25.9%
     - 4,816,845 um2, 26.9%
   * - rev B die
     - 4,714,269 um2, 28.5%
     - 4,714,669 um2, 28.4%
   * - rev B strip
     - 65.28 um
     - 38.08 um
   * - setup at ss, rev A / rev B
     - +0.488 / +0.474 ns
     - +0.020 / +0.224 ns
   * - hold, rev A / rev B
     - +0.060 / +0.068 ns
     - +0.044 / +0.072 ns
   * - power at the workload, rev A / rev B
     - 168.4 / 168.8 mW
     - 170.5 / 169.2 mW
   * - verdict
     - every check but the goal
     - every check but the goal and the moved record figures

``signoff run --release`` on that build, at commit c3a640c, with the recorded figures renewed by ``--record``, ended (rev B's lines):

.. code-block:: text

   PASS  frozen       1 of 1 items passed, 76 s
   PASS  slack        36 of 36 items passed, 328 s
   PASS  clocks       16 of 16 items passed, 524 s
   PASS  ir           2 of 2 items passed, 557 s
   PASS  lvs          11 of 11 items passed, 845 s
   PASS  drc          3 of 3 items passed, 1138 s
   FAIL  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL ftdmx (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ftdmx_b (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

At a release the pending die-area goal counts as a failure, and nothing else failed.

Between the two, 27.5% went through the same clean build (runs 143 and 144, commit 652c2cf). Rev A met every check but the goal and the record figures (setup +0.548 ns, hold +0.042 ns, die 4,777,687 um2). Rev B closed its timing (setup +0.327 ns, hold +0.049 ns), but the last ECO round's detailed route left 24 shorts and one spacing violation, at the table column's west corner (x 1071 to 1093 um, y 894 to 905 um) and at the top corner of bank 6 (1689, 1052), and the flow's check found 78 nets over the antenna ratios. The route gate stopped the build there, so 27.5% does not sign off as the flow stands.

Rev A's die shrinks by 1.5%. Rev B's grows by 400 um2, because the specification's strip is 27.2 um narrower than the one it replaces, and 27% takes back only that much.

Not done and weaknesses
-----------------------

- The specification's outline and the die-area goals stay missed, by 24% in both revisions, and signoff/pending gives the cause.
- Runs 126 and 127 ran on three threads and the clean builds on eight. Up to the first ECO round the three-thread and eight-thread runs of 28% gave the same figures, and the comparison went no further. Run 127's first ECO round was stopped by mistake.
- Rev B's seeded placement stopped when a buffer of rev A's netlist had no placed neighbour in rev A's global placement (runs 125 and 133, at 30%). Since commit 08e40e5 such a buffer waits for a later pass: run 125's placement then placed all 173 removed buffers, and release 1.2's rev B placement stayed byte-identical.
- The weighted gaps of attempt 1 shrank the register interface's region and left a core_clk to cfg_clk path 4.4 ns short at global routing (run 110). That was not followed up, because the attempt did not route.
- The diode-only antenna repair of run 136 was taken back; it did not change what sign-off found.
- Rev A's setup at 27% is +0.020 ns on sign-off's extraction, 0.47 ns less than at 26%.
- 27.5% failed only on the last ECO round's detailed route in rev B. Routing again the nets round the violations, or a fourth round, was not tried.
