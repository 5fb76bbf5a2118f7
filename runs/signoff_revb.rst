Rev B
=====

Rev B is rev A's netlist, scan chains included, laid out again in a core 65.28 um shorter. Rev A's placement writes its netlist right after the chains are stitched (build/ftdmx/tiles_A/scan.v), and the rev B layout reads that netlist, swaps no flop and stitches no chain. The macros keep their columns, the upper row moves down with the north edge, and every west, east and south pin is placed by the same rules, which depend only on the core's width and rev B's passage, so it lands where rev A has it.

Pin comparison
--------------

``make pin-compare`` reads both revisions' final DEFs and compares every pin (scripts/compare_pins.py). It is seen to fail on tests/cases/pins_moved, where one south pin moves by a track and a north pin changes order (``make pin-compare-bad``). On the layouts of runs 77 and 81::

    PASS  west     0 of 195 pins differ from rev A in edge, layer, shape or location
    PASS  east     0 of 260 pins differ from rev A in edge, layer, shape or location
    PASS  south    0 of 145 pins differ from rev A in edge, layer, shape or location
    PASS  north    0 of 2 pins differ from rev A in edge, layer, shape, order or offset
    PASS  names    604 pins in rev A, 604 in rev B, 0 in rev A only, 0 in rev B only
    summary  every pin of rev B keeps rev A's position, north pins their order and offsets

The two dies are 2703.88 by 1808.80 um and 2703.88 by 1743.52 um. The supply pins (met5 straps) follow each outline and are compared by name.

First sign-off run
------------------

Run 78 (commit a899fb7) routed with no violation, and ``signoff run signoff/ftdmx_b.toml`` took 19.5 minutes::

    FAIL  frozen       fail logic: 5048 changes: g_tile[0].u_tile.g_bank[0].u_bank.write_data[0] (its logic differs from remap9967.X on), ...
    FAIL  electrical   slew 1.931 ns at ss on 5 pins (repair buffers), 544 fF against 495 fF on 2
    FAIL  clocks       slew 168 ps against 150 ps at tt on 22 clock pins of the output FIFO
    SIGNOFF FAIL ftdmx_b (not signed off): 27 passed; failed: frozen, clocks, electrical

The frozen table allows only sizes, buffers, inverter pairs, cloned gates and swapped pins to differ from the start netlist. The router's timing repair had rebuilt cones of logic (the remap cells), so the router now keeps the logic of a frozen netlist (tools/pnr_hooks.tcl). Two attempts at the other misses were made on rev A first, because the fixes change both revisions: clock leaves of at most 16 registers within 50 um (run 79) doubled the clock skew to 1.02 ns and broke setup, and a 20% margin on the ECO's last slew and load repair (run 80) made rev A's sign-off find 7 slew and 1 load misses behind antenna diodes that the route adds afterwards. Both were taken back. The ECO route now goes on in a second call when violations are left, which closed rev B's last 3.

Second sign-off run
-------------------

Run 81 (commit e6a6d5b) keeps the frozen logic and closed its last route violations in the ECO's second call. ``signoff run signoff/ftdmx_b.toml --record`` took 20 minutes::

    PASS  frozen       1 of 1 items passed
    OPEN  electrical   slew up to 3.466 ns against 1.5 ns at ss on 20 pins (antbuf20316/A, load_slew17288/A), loads up to 711.4 fF against 495.3 fF on 5
    OPEN  slack        setup -0.208 ns at ss in both modes, 4 endpoints (g_tile[3].u_tile.g_bank[0].u_bank.rd1_data[5] to g_tile[3].u_tile.g_pair[0].u_accum.g_or[1].channel_or[13])
    PASS  clocks, lvs, drc, routing, antenna, ir
    figures: die_area_um2=4.7143e+06 cell_area_um2=6.0527e+05 power_mw=174.66 setup_slack_ns=-0.20832 hold_slack_ns=0.014726
    SIGNOFF OPEN ftdmx_b (not signed off): 28 passed; open: slack, electrical

Rev B is not signed off. With the logic frozen, the repairs can only size and buffer, and the shorter outline's longer wires leave four paths from a bank's read register to the accumulator's channel OR 0.21 ns short at the slow corner, and some repair and antenna buffers on long nets over their slew and load limits. Both misses stand in signoff/pending with these figures. The feed points of the grid were given to a separate run of the power and IR checks on this layout: 13.2 mV (0.73%) at 174.66 mW. One attempt has been made at each of these misses (the margin of run 80 on rev A), so they are not yet the three that the requirements ask before a target is given up.

Two ECO rounds
--------------

The first ECO round repairs on sign-off's parasitics of the routed stage, but the buffers it adds are timed on estimated wires until they are routed, and in run 81 every net left over a limit started at such a buffer. From commit 654c9cc a second round repairs again on sign-off's parasitics of the first round's wires (flow/eco.mk, setup margin 0.4 ns). Runs 82 and 83 are ``make REV=A signoff-revision`` and ``make REV=B signoff-revision`` of that flow::

    run 82  SIGNOFF PASS ftdmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
            setup_slack_ns=0.49208 hold_slack_ns=0.065633 power_mw=168.37
    run 83  OPEN  electrical   slew up to 3.149 ns on 9 pins (antbuf22731/A, load_slew17285/A), 611 fF on 2 (load_slew20343/X)
            OPEN  slack        setup -0.21025 ns, add_take[0] to channel_or[13] of tile 3's pair 0; 9 of 21926 endpoints miss
            SIGNOFF OPEN ftdmx_b (not signed off): 29 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 81 (one round)
     - Run 83 (two rounds)
   * - setup at ss
     - -0.208 ns, 4 endpoints
     - -0.210 ns, 9 endpoints
   * - hold
     - +0.015 ns
     - +0.048 ns
   * - slew over 1.5 ns at ss
     - 20 pins, up to 3.47 ns
     - 9 pins, up to 3.15 ns
   * - load over the limit
     - 5 pins, up to 711 fF
     - 2 pins, up to 611 fF
   * - static IR drop (edge feed points)
     - 0.73%, separate run
     - 0.73% (13.2 mV) in the whole run

Rev A keeps its pass with more hold margin (+0.066 ns), and its whole run now includes the edge feed points: 0.70% (12.6 mV). Rev B's electrical misses halve, and its setup miss stays where it was.

Why rev B misses setup
----------------------

The second round's repair read +0.227 ns on the worst path, and sign-off read -0.213 ns on the route that followed. One net makes the difference. A 16x buffer at the north end of the channel between banks 6 and 7 (tile 3) drives the channel OR registers at the north end of the channel west of bank 6, 500 um away. The global route takes the net over bank 6's north end, where 52 nets meet 34 tracks in rev B; the detailed router cannot follow it, and leads the net down to the passage and back, 3,243 um of wire and 651 fF. The repairs time the global route, so each round buffers for a wire that the router then doubles back on::

    load_slew20360/X (buf_16)   cap 0.651 pF   slew 0.825   delay 0.483
    load_slew17309/A            slew 1.696      wire 0.792
    slack (VIOLATED)            -0.213

Tile 3's accumulator slice straddles bank 6. Its read-data inputs, select registers and channel OR registers sit in the channel west of the bank (port 1), its adder in the channel east of it, beside the write ports. In rev A these cells lie 1,090 to 1,485 um up, near the passage, and in rev B 1,575 to 1,730 um, at the channels' north ends, so each crossing costs over a millimetre more. The global route's overflow over the banks' north ends is 310 tracks in rev A and 1,732 in rev B.

Attempts
--------

Each attempt was judged on sign-off's parasitics of the ECO's result, or earlier where the route failed. Rev A's layout is the same in all of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 81
     - the ECO route goes on in a second call (commit e6a6d5b)
     - route clean; setup -0.208 ns
   * - 83
     - a second ECO round on the first round's routed wires (commit 654c9cc)
     - route clean; setup -0.210 ns; electrical misses halved
   * - 84
     - NORTH_CHANNEL_B = 13.8: the upper banks two global-route cells lower, a channel over their north ends
     - overflow in the global route's congestion report 45,031 tracks against 28,547 in run 83 (north ends 2,638 against 1,732, passage 20,542 against 17,327); detailed routing held near 600 violations at the 16th iteration and was stopped
   * - 85
     - NORTH_KEEPOUT_B = 120: soft blockages over the last 120 um of the channels beside the upper banks
     - tile 3's slice moves down to 1,025 to 1,510 um; setup before the ECO is -0.238 ns (run 83: -1.068 ns), and -0.114 ns after it, now on ``bin_ready`` to the output FIFO's clock gates; but the second round's 1,194 hold buffers left 4 router violations at the table column's south-west corner and 88 antenna violations
   * - 86
     - as 85, with the ECO's setup repair allowed to spend 20% of area on 1% of period (a setting of the router's), since the core has room
     - the first round ended at -0.152 ns against -0.138 ns without it, on the same clock-gate paths; stopped after that round
   * - 89
     - as 83, with a buffer in the passage, halfway along, on each net whose wire is over 2.5 times its pins' span and 1 mm long and whose pins lie on one side of the passage (18 nets), ahead of the second round's repairs
     - the repair then read -1.981 ns on the channel OR paths and ended at -0.157 ns after 951 buffers and 3,538 resized cells, so 9,869 nets would have been routed again; stopped before the route and not kept

The output FIFO's clock gates sit high in the tree, 1.76 ns ahead of the registers that launch ``bin_ready``'s budget, so that path is short of room in any placement that moves the FIFO away from the east edge. None of the attempts both closes rev B's setup and leaves the route clean, so the layout stays as in run 83, and setup and the electrical misses stay in signoff/pending with run 83's figures. The two settings remain in flow/floorplan.mk, off, and the changes of runs 86 and 89 were not kept.

Clean checkout and release
--------------------------

Runs 87 and 88 are one ``make signoff`` from a clean checkout of commit af974d4, with build/ a link to an empty folder. While rev A was being signed off, a ``make REV=B gds`` in the same checkout built rev B's stages up to routing, which ``make signoff`` then found current; that second make was stopped when both reached rev B's first ECO round, and ``make signoff`` ran the ECO rounds, the GDS and the checks itself. It took 60 minutes on eight threads, and wrote final DEFs equal, byte for byte, to those of runs 82 and 83::

    SIGNOFF PASS ftdmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN ftdmx_b (not signed off): 29 passed; open: slack, electrical
    PASS  west     0 of 195 pins differ from rev A in edge, layer, shape or location
    PASS  east     0 of 260 pins differ from rev A in edge, layer, shape or location
    PASS  south    0 of 145 pins differ from rev A in edge, layer, shape or location
    PASS  north    0 of 2 pins differ from rev A in edge, layer, shape, order or offset
    PASS  names    604 pins in rev A, 604 in rev B, 0 in rev A only, 0 in rev B only

``signoff run --release`` on the same build then gave, in 16 minutes for each revision::

    SIGNOFF PASS ftdmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  electrical   slew/func/ss_100C_1v60: 9 pins over; worst antbuf22731/A 3.149 ns (at most 1.5)
    FAIL  slack        setup/func/ss_100C_1v60: -0.21025 ns; 9 of 21926 endpoints miss
    SIGNOFF FAIL ftdmx_b (not signed off): 29 passed; failed: slack, electrical

At a release nothing may stand open, so rev B's pending rows count as failures there. Release 1.0 goes out from these databases with rev B not signed off.

``make views REV=A`` and ``make views REV=B`` wrote each revision's GDS, LEF, Liberty at the three corners (one corner a session, from an SDC without the driving cells), netlist, SPEF and SDC in the same checkout. Clock to ``bin_valid`` in rev B's views reads 6.26, 3.34 and 2.11 ns at ss, tt and ff, so each view carries its own corner's delays.

Rev B from rev A's placement
----------------------------

Release 1.0 left rev B open on setup (-0.210 ns at ss on 9 endpoints, ``add_take[0]`` of tile 3's pair 0 to ``channel_or[13]``) and on slew and load at repair and antenna buffers of the same nets (3.149 ns on 9 pins, 611 fF on 2). The cause is where the placer put tile 3's accumulator slice, not the logic: the netlist is rev A's, yet rev B's global placement put the slice's registers at the channels' north ends (median 1,616 um up), where its two halves, west and east of bank 6, meet only over the bank's north end. Rev A has the same registers beside the passage (median 1,393 um). The runs below took the cause first and then, one at a time, what each run's report showed next.

**Placement from rev A's.** With ``PLACE_SEED_B = 1`` rev B's place stage reads rev A's global placement (build/ftdmx/tiles_A/global_place.def) instead of placing afresh (flow/seed_place.tcl). Each cell keeps its x. Below the passage it keeps its y, from rev A's upper bank row up it moves down with that row (65.39 um), and in the passage between them it is pressed together in proportion (415.7 um to 350.3 um). The read registers then go to their pins as before, and only legalization moves cells: 2.3 um on average, 24.7 um at the 99th percentile. Incremental global placement from the same seeds (run 90) moved cells 117 um on average and took the slice back to the north ends (median 1,651 um), so it is not used. The 180 buffers of rev B's netlist that rev A's timing-driven placement had removed go to the middle of their neighbours. Tile 3's slice now sits at 1,232 to 1,433 um (median 1,327 um), beside the passage, and no region was needed to hold it there.

At the first global route of the placed design (``make groute``, placement estimates, ss)::

                       overflow   wire       setup     TNS
    run 88 (af974d4)     21,640   6.15 m   -2.660   -79.781
    runs 91 to 99        11,599   5.25 m   -0.496    -0.496
    rev A (run 87)        5,033   5.35 m   -0.400    -2.171

**Clock tree.** On the seeded placement the tree builder kept to the clkbuf family alone, which it says costs 32% of latency: mean latency 4.20 ns and 0.80 ns of skew, against 3.24 ns and 0.57 ns in rev A. The output FIFO's clock gates stand early in the tree, so ``bin_ready`` into their enables, which has the port budget from the mean arrival, lost 0.7 ns, and the first ECO round ended at -0.119 ns there (run 91). Rev B's tree now gets the buffer and inverter families that rev A's takes (``CLOCK_TREE_CELLS_B``): 3.14 ns and 0.39 ns, and the gate paths came back to +0.46 ns in the first round's repair. The clock gates keep their place in the tree. In runs 92 to 94 the output FIFO's widest leaves (8 registers over 340 um) came to 159 to 161 ps at tt, over sign-off's 150 ps, so rev B's leaves now span at most 300 um (``CLOCK_LEAF_SPAN_B``): mean latency 2.94 ns, skew 0.34 ns. Two other ways were tried on the clock tree stage alone and not kept: a clock slew aim of 0.12 ns (4,695 buffers, 5.2 ns of latency) and 0.17 ns (0.87 ns of skew).

**ECO.** Setup on the seeded layout came close after the repairs, but nets made in the last ECO round were led round the crowded passage by the incremental global route and then missed on their routed length, for example a 16x buffer's net of 4.76 mm for a span of 0.37 mm (run 92), and the repairs had timed them short. Three changes followed, each seen in the logs:

- a third ECO round, on sign-off's parasitics of the second round's wires (``make eco2`` is the second round now);
- the ECO's incremental global route keeps less capacity in hand than the first route (``ECO_ROUTE_ADJUSTMENT = 0.2 0.15 0 0`` against 0.45 0.35 0.1 0.1), so that a handful of new nets take the direct way and the detailed router fits them;
- nets still in violation after the ECO route's second call lose their wires and are routed again (in run 93's first round, 7 shorts at twiddle copy 0's north-east corner went to none).

A fourth change was tried and taken back (run 95): a clock buffer in the ECO for register clock pins over 0.21 ns at ss. It split 17 to 22 leaves in each round without end, and rev A's sign-off then failed port skew (0.87 ns on 20 port registers) and clock slew (460 ps on 55 pins).

**The last miss.** Run 96 met setup (+0.403 ns at sign-off) and clock slew, and its only misses were on one clock net, ``clknet_2_0_0__000759_`` in tile 3's lane, which the first global route led round bank 6 and the whole east half of the die: 7.2 mm of wire for a span of 0.77 mm, 1,207 fF against 1,126 fF and 2.758 ns of slew at its two loads. Repair leaves clock nets alone, so the first ECO round now routes again any clock net whose wire is over three times its span plus 200 um, with the ECO's capacity. In rev A no net qualifies.

**Release 1.1.** Runs 98 and 99 are ``make REV=A signoff-revision`` and ``make REV=B signoff-revision`` from a clean checkout of commit 91be552, run side by side once rev A's placement, which rev B's reads, was written, and then ``make pin-compare``. Together they are what ``make signoff`` does. Rev A's final DEF equals that of run 97 byte for byte. Rev B's sign-off listed its setup and electrical rows as pending with nothing failing under them, and its recorded figures as moved, so both rows were taken out of signoff/pending and the figures written again (``signoff run signoff/ftdmx_b.toml --only slack,power,placement,routing --record``, commit e3db4ee)::

    SIGNOFF OPEN ftdmx (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL ftdmx_b (not signed off): 27 passed; failed: slack, electrical, record; open: goals
            fail pending/*: nothing fails under the pending row ftdmx_b:electrical: remove the row
            fail pending/*: nothing fails under the pending row ftdmx_b:slack: remove the row
    PASS  west     0 of 195 pins differ from rev A in edge, layer, shape or location
    PASS  east     0 of 260 pins differ from rev A in edge, layer, shape or location
    PASS  south    0 of 145 pins differ from rev A in edge, layer, shape or location
    PASS  north    0 of 2 pins differ from rev A in edge, layer, shape, order or offset
    PASS  names    604 pins in rev A, 604 in rev B, 0 in rev A only, 0 in rev B only

.. list-table:: Before and after, whole sign-off at ss_100C_1v60 unless named
   :header-rows: 1

   * - Figure
     - Rev A, run 87
     - Rev A, run 98
     - Rev B, run 88
     - Rev B, run 99
   * - setup
     - +0.492 ns
     - +0.488 ns
     - -0.210 ns, 9 endpoints
     - +0.474 ns
   * - hold (ff_n40C_1v95)
     - +0.066 ns
     - +0.060 ns
     - +0.048 ns
     - +0.068 ns
   * - worst slew against 1.5 ns
     - under the limit
     - 1.301 ns
     - 3.149 ns, 9 pins over
     - 1.411 ns
   * - load over the limit
     - none
     - none
     - 2 pins, up to 611 fF
     - none
   * - clock slew at tt against 150 ps
     - 140.8 ps
     - 140.6 ps
     - under the limit
     - 147.2 ps
   * - power at the workload (tt)
     - 168.4 mW
     - 168.4 mW
     - 174.7 mW
     - 168.8 mW
   * - static IR drop
     - 0.70%
     - 0.70% (12.6 mV)
     - 0.73%
     - 0.72% (13.0 mV)
   * - cell area
     - 588,990 um2
     - 589,210 um2
     - 607,020 um2
     - 589,513 um2
   * - die area against the goal
     - not a limit then
     - 4,890,778 against 3,890,000 um2
     - not a limit then
     - 4,714,269 against 3,800,000 um2

``signoff run --release`` on the same build at commit e3db4ee took 16 minutes for each revision::

    FAIL  goals        1 of 2 items passed
    SIGNOFF FAIL ftdmx (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    FAIL  goals        1 of 2 items passed
    SIGNOFF FAIL ftdmx_b (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

At a release the pending die-area goals count as failures. Rev B now meets every limit that rev A meets. Both revisions miss only the die-area goal that the limits now hold, with the utilization target behind it, which signoff/pending lists with its cause (runs/tiles_study.rst). Clock slew at rev B's output FIFO leaves is 2.8 ps under its limit, the least margin of any check.

Not done: the flow's RC was not changed to the fitted values of runs/rc_correlation.rst. On this layout the placement estimate's error came mostly from nets routed round a bank, which the seeded placement removed, and the fitted layer values made the global-route estimate worse on both revisions. A region for the accumulator slices was not needed, since the seeded placement keeps them beside the passage.
