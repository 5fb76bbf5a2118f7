Output FIFO ECO
===============

Release 1.2's drift pass waits 31 cycles a frame on its output credits at four lanes. The ECO of eco/README.rst gives the output FIFO a 17th entry (a 16-entry store behind the head register) and the sequencer 17 credits, and is made on the routed databases of release 1.2 of both revisions. This record covers its functional checks, the layout attempts and the sign-off runs (runs 145 to 164).

Choice and estimate
-------------------

The two candidates and the reason for the 17th entry are in eco/README.rst. A credit returned a cycle earlier would have had to come from ``bin_ready`` itself, the same cycle, across the die into the sequencer's issue logic. The estimate before the patch was 129 flops, one clock gate and one store count bit, with the head's whole read mux copied: about 1,720 cells copied and 1,470 removed, a few hundred buffers, a clock branch of 26 buffers and 4,000 to 5,000 nets to route. The timing risk named then was ``bin_ready`` into the entries' clock gates, release 1.2's worst setup path in rev A (+0.020 ns at ss).

Functional checks
-----------------

Run 145 is ``signoff run signoff/ftdmx_eco.toml --only lock,design,bench,mutants,coverage`` on the patched RTL and bench:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 266 s
   figures: bench_lanes=4 bench_frame_cycles=4635

The bench patch adds the ``fifo`` and ``fifo_resets`` runs and fails the workload run above 4,635 cycles. On release 1.2's RTL the patched bench fails where it must: the workload run on the frame time (4,666), ``fifo`` with 5 errors (31 cycles without a beat after the first stall) and ``fifo_resets`` with 9, and the other eight runs pass. ``make eco-two-lanes`` passes all eleven runs at two lanes, and ``make eco-two-lanes-bad`` sees ``fifo`` fail on release 1.2's RTL.

Layout
------

The stage is ``make REV=A eco-layout`` (and ``REV=B``) on the routed databases of release 1.2, which main rebuilds byte for byte (``tiles_A/eco.def`` and ``tiles_B/eco.def`` of a fresh build were equal to those of runs 141 and 142). The netlist patch finds 290 changed endpoints in both revisions: the 128 head data bits, the 17 clock-gate enables, the store count, both indices, ``bin_valid``, ``bin_last``, the 129 new entry flops and bit 0 of the credit count. It copies about 1,500 gates from the patched netlist, and the old cones lose about 1,470 cells.

Each run below changed one thing, chosen from the run before it (global route's crowding report, the detailed router's violations by place and net, and the timing paths on sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Run
     - Rev
     - Change
     - Result
   * - 146
     - A
     - new gates at the centre of the cells they connect
     - the gates of each mux tree all drew to the middle of the FIFO's entries (161 in one 100 um square); global route 574% at (1559, 856) um, 116,376 router violations left; stopped
   * - 147
     - A
     - each new gate in the place of a dead gate of its endpoint's old cone, each load on the nearest copy of a reused signal, and the new nets buffered before routing
     - 215% at the same place; 7,058 violations after the first call, and 15,918 after taking up the 2,751 nets in violation; stopped
   * - 148
     - A
     - the new cells spread by the global placer (``-incremental``, routability on, density 0.62) with every routed cell fixed
     - routed clean; sign-off's extraction then found 460 nets without parasitics, because the new cells' names kept bare brackets where the database escapes them
   * - 149
     - B
     - as 148
     - 2,523 violations after two calls, and 9,572 after taking up the nets in violation; the copy of entry 14's clock branch followed buffers only, and rev B's tree has inverters, so no buffer was copied
   * - 150
     - A
     - escaped names, the branch copy through inverters, the router called again while the count falls instead of taking nets up
     - routed clean, extraction clean; setup at ss -5.583 ns from ``bin_ready`` into the entries' clock gates. One ECO round (sizing only) reached -1.504 ns, a second -1.428 ns
   * - 151 to 154
     - B
     - as 150 at placement densities 0.62, 0.5, 0.4 and 0.3; on 0.4, further router calls with a time limit and with off-track wires, four rounds of taking up the nets in violation, and a whole new route of every wire
     - 1,778 violations after five calls at 0.62, 1,281 at 0.5 (854 after ten), 597 at 0.4 after eight; the further calls left 597, the rounds 2,273 to 2,870, the new route 1,251
   * - 155
     - A
     - setup repair in the edit, before the route, on placement estimates
     - the repair stopped on routed paths that read worse on the estimates (``scan_out[0]`` at -3.3 ns); stopped
   * - 156
     - A
     - the edit's repair held to the patched endpoints (margin 2.5 ns), and the ECO rounds allowed to rebuild cones
     - -3.531 ns after the route, -1.146 ns after one round, -1.229 ns after a second: sizing could do no more, as ``bin_ready`` entered the enable cones at their first gate
   * - 157
     - B
     - as 156 at density 0.3, ten router calls
     - 116 violations; -6.618 ns after the route, -1.629 ns after one round on the head data path
   * - 158, 159
     - A, B
     - every endpoint that ``bin_ready`` reaches split on it: two copies of its cone with the port held at 0 and 1 and a ``mux2`` on the port, so that the port passes one gate (32 endpoints, 178 cells)
     - rev A: -2.282 ns after the route, -0.710 ns after one round, -0.708 ns after a second, with the mux's select path (1.3 ns on a slow slew) and its long output wire now the limit; moving the muxes beside their endpoints and selecting on the port's first inverter gave -0.566 ns, and a round -0.195 ns on its estimates. The four-state reset check then found ``bin_last`` unknown after reset: the new store count bit and the new clock gate, both split, had been wired to their nets under the patched netlist's own names, which the routed netlist used for other nets, so the bit never reset. Rev B: 193 violations after ten calls; stopped with rev A
   * - 160, 161
     - A, B
     - the new registers wired to their muxes, a check that every net the edit names is new or the routed netlist's own, and the muxes beside their endpoints on the port's first inverter (rev A) or the end of its buffer chain (rev B, whose chain has no inverter) from the edit on
     - rev A: routed clean and the four-state reset check passes on the edit's netlist; -3.243 ns after the route (the head's data mux, on long wires), -0.533 ns after one round, the clock-gate enables then the limit (``rebuffer4`` into the muxes' selects through a loaded ``buf_4``, 0.6 ns of slew). Rev B: 190 violations after ten calls, -4.990 ns after the route and -1.216 ns on the round's estimates, on the head's data mux, where rev B's flow keeps logic as it stands

Run 162 below signed off run 160's layout. The runs after it (165 to 171) worked on what run 162 left open; their sign-off is run 172 and later.

.. list-table::
   :header-rows: 1

   * - Run
     - Rev
     - Change
     - Result
   * - 165
     - A
     - the new registers, the new clock gate and the copied branch held on their templates' places during the edit's placement; each split endpoint's ``mux2`` replaced by three ``nand2`` beside it, with both polarities of the select from an inverter pair in the middle of each group of endpoints; the router's own repair price (tools/eco_hooks.tcl) in the edit and the rounds
     - clock slew at tt on the new flops' clock pins 131 ps at most (549 ps in run 162), on sign-off's parasitics of the edit. Setup -5.492 ns after the edit and -1.164 ns after one round, both on sign-off's parasitics: the head's data selects, decoded from the store count, ran through chains of buffers that the edit's repair had strung on placement estimates at the higher price, and entry 8's clock gate missed by 0.892 ns, its ``nand2`` set 107 to 110 um from it because the rows beside the gates were full. Stopped after two rounds
   * - 166
     - B
     - as 165, at density 0.3 with ten router calls
     - 551 violations after ten calls (190 in run 161). The router's own mender of leftover markers (``finish_route``, tried by hand) took them to 408 and no further; not kept
   * - 167
     - B
     - run 166's edit with every wire taken off and the whole design routed again with the release's route settings (tried by hand)
     - 862 violations after the first call, 104 after a second, at five places where the router found more nets than tracks beside new cells. Release 1.2's own route of rev B had ended clean in four minutes
   * - 168
     - 
     - the RTL patch revised (doc/design_review.rst, rows W5 and W6): the entries' clock-gate enables without ``bin_ready``, and the store's empty flag a register kept with the count, checked by an assertion
     - ``signoff run signoff/ftdmx_eco.toml --only lock,design,bench,mutants,coverage``: all five pass (bench 15 of 15, 76 s; mutants 3 of 3, 187 s; coverage 3 of 3), frame time 4,635 cycles. ``make eco-two-lanes`` passes all eleven runs, and ``make eco-assert-bad`` sees the new assertion fire first on a copy whose flag stays set
   * - 169
     - A
     - the revised patch (291 endpoints, 17 of them split on ``bin_ready``); the edit back at the router's default repair price, the rounds at 20
     - the edit created 1,829 cells and removed 1,475, its repair added 302, and the route of its 4,513 nets left 8 violations after three calls; -2.587 ns after the edit and +0.110 ns after the first round, on sign-off's parasitics. The second round and the finish routed clean; the route gate on sign-off's parasitics: 0 violations, 0 of 64,646 nets unrouted, no antenna net, setup +0.113 ns, hold +0.045 ns. ``make scan-flush`` on its DEF flushed all 16 chains (699 or 700 flops on core_clk, 125 on cfg_clk, 764 shifts) and the four-state reset check passed on its netlist (400 core cycles, no unknown control output)
   * - 170
     - B
     - the revised patch; the edit routes the whole design again with the release's route settings, and rev B's new cells get one site of room on each side; rounds as in 169
     - the edit's whole route ended clean in one call (943 s for the edit); -4.121 ns after the edit and -0.110 ns after the first round, on sign-off's parasitics. The rounds' incremental routes left 25 and 22 violations at three places beside the cells they had added (387 and 17 hold buffers), and taking up the nets within 10 um of them three times (tried by hand) left 22, 22 and 29
   * - 171
     - B
     - the rounds' route made a whole route too
     - 671 violations after the first call of round 1 and 27 after the second call and a reroute of the nets in violation; stopped
   * - 172
     - B
     - as 171, with the rounds' new and resized cells also given one site of room on each side, and hold repaired just under 0 ns: the router's repair had padded 566 ends that met hold, for coupling that sign-off does not count (RSZ-9495), with 387 of the first round's 582 new or resized cells
     - 138 new or resized cells in the first round; its whole route left 604 violations after the first call and 25 after the second and a reroute of the nets in violation, at the same three places near (980, 1050), (1585, 890) and (1685, 1060) um. A whole route of that round's database by hand stood at 815 after six passes; stopped. Rev B's ECO is not routed clean
   * - 173
     - A
     - ``signoff run signoff/ftdmx_eco.toml`` on run 169's layout
     - SIGNOFF FAIL, 26 passed. Setup at ss +0.125 ns, hold at ff +0.042 ns, clock slew 146.6 ps at tt, all 16 timing items met; slack and clocks failed only on their pending rows, which nothing failed any more. Electrical: two slew pins (1.586 and 1.564 ns) and one load (206.2 fF against 198.7 fF) on one net that the second round's reroute lengthened. Goals: cells added 2,857, nets rerouted 10,619, and the frame-time goal stopped with an error, because the limits already name a figure ``frame_lane_cycles`` (it is now ``eco_frame_lane_cycles``)
   * - 174
     - A
     - a third round of every repair on the second round's parasitics, with slew and load repaired at 10% of each limit in hand
     - 47 buffers for 50 slew and 20 load ends inside the margin, 33 hold buffers; sign-off (stopped after the timing checks) then read setup -0.078 ns on a lane's ``u_accum`` path that the reroute had lengthened, and four slew pins and two loads over; not kept
   * - 175
     - A
     - the third round on slew and load alone, at the limits (``repair3``: 2 cells resized, 2 buffers, 2 nets rerouted), then ``signoff run signoff/ftdmx_eco.toml``
     - SIGNOFF FAIL, 29 passed; failed: record; open: goals (below)
   * - 176
     - A
     - ``signoff run signoff/ftdmx_eco.toml --only bench,slack,power,placement,routing,exceptions,constrained,size,goals --record``
     - runs/signoff.csv renewed for ftdmx_eco; SIGNOFF PARTIAL, 8 passed, open: goals
   * - 177
     - B
     - ``signoff run signoff/ftdmx_b_eco.toml`` on run 170's layout, which keeps 22 router violations
     - SIGNOFF FAIL, 24 passed. Setup at ss +0.073 ns, hold +0.078 ns, clock slew 140.9 ps at tt, equivalence, frozen, bench, gate simulation, placement, IR drop (0.73%) and power (170.6 mW) pass; routing (40 markers, 18 shorts), DRC (4 spacing faults), LVS (13 shorts), antenna (4 nets), slew and load (6 pins, 1 load), the goals (cells added 2,816, nets rerouted 36,565 after the whole route) and the record fail
   * - 178
     - B
     - the committed rev B flow: the edit of run 170, rounds with incremental routes, room beside the rounds' cells and hold repaired just under 0 ns
     - the first round's route left 25 violations, and 26 after a reroute of the nets in violation, at the same places; stopped. The committed flow thus ends rev B's ECO with router violations
   * - 179
     - A
     - ``signoff run signoff/ftdmx_eco.toml --release`` on run 175's layout
     - SIGNOFF FAIL, 30 passed; failed: goals (die area, cells added 2,859, nets rerouted 10,650), and nothing else


Sign-off of run 160's layout
----------------------------

Run 162 is the whole sign-off of rev A after the ECO, ``signoff run signoff/ftdmx_eco.toml``, on the layout of run 160 with two ECO rounds and the antenna and fill stage (no antenna repair was needed). It took 21 minutes on eight threads:

::

   PASS  equiv        6 of 6 items passed, 295 s
   PASS  gatesim      22 of 22 items passed, 474 s
   PASS  drc          3 of 3 items passed, 1211 s
   PASS  lvs          11 of 11 items passed, 890 s
   FAIL  slack        35 of 36 items passed, 371 s
           fail setup/func/ss_100C_1v60: -0.23586 ns (at least 0), bin_ready to u_out.g_entry[8].u_entry_gate.u_cell/GATE; 31 of 22187 endpoints miss, by 3.621 ns in all
   FAIL  clocks       14 of 16 items passed, 546 s
           fail slew/func/tt_025C_1v80: 549.35 ps (at most 150), u_out.g_entry[15].data[56]$_DFF_P_/CLK; 25 of 10612 pins over
   FAIL  electrical   15 of 19 items passed, 370 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew44453/A 1.582 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew6624/X 207.3 fF (at most 198.7)
   FAIL  goals        1 of 5 items passed, 0 s
           fail cells_added: 2577 (at most 2500)
           fail nets_rerouted: 10110 (at most 6000)
   SIGNOFF FAIL ftdmx_eco (not signed off): 25 passed; failed: frozen, slack, clocks, electrical, goals, record

The other 25 checks passed, the bench, mutants, coverage, structure, crossings, antenna, routing, placement, grid, IR drop and power among them. The frozen check failed on its list alone: the table named 92 cells that the repair rounds had resized in place, which the check does not count as moved. eco/frozen_table.py now lists only cells that moved, and ``signoff run signoff/ftdmx_eco.toml --only frozen`` with the new table on the same layout (run 163) gave ``PASS  frozen  6 of 6 items passed`` (1,569 placement changes and 157 clock-tree changes excepted). ``signoff run signoff/ftdmx_eco.toml --only slack,power,placement,routing --record`` on the same layout (run 164) wrote the ECO's eight main figures into runs/signoff.csv. The record check failed because runs/signoff.csv had no row for the ECO's configuration yet.

.. list-table:: Rev A, release 1.2 (run 141) and after the ECO (run 162)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - After the ECO
   * - setup, func, ss / tt / ff (ns)
     - +0.020 / +2.250 / +3.187
     - -0.236 / +2.110 / +3.119
   * - setup, shift, ss / tt / ff (ns)
     - +8.868 / +9.252 / +9.393
     - +8.868 / +9.253 / +9.393
   * - hold, func and shift, ss / tt / ff (ns)
     - +0.217 / +0.104 / +0.044
     - +0.212 / +0.102 / +0.041
   * - worst path at ss
     - ``bin_ready`` into the output FIFO's clock gates, +0.020
     - ``bin_ready`` into entry 8's clock gate, -0.236
   * - worst slew at ss (ns)
     - 1.388
     - 1.582 (3 pins over 1.5)
   * - clock slew at tt (ps)
     - 149.7
     - 549.4 (25 pins of the new entry over 150)
   * - power at the workload (mW)
     - 170.5
     - 171.3
   * - static IR drop
     - 0.71% (12.8 mV)
     - 0.71% (12.8 mV)
   * - frame time at four lanes (cycles)
     - 4,666
     - 4,635
   * - cells added, removed, resized, moved
     - none
     - 2,577, 1,471, 190, 98
   * - nets rerouted
     - none
     - 10,110

The clock slew miss has one cause. The copy of entry 14's clock branch was set at the template's places, but the global placer of the edit then moved the copied buffers and the new flops with the other new cells, so the branch's last buffers drive long wires (549 ps at tt against 150). The buffers should stay where the template's stand, fixed during that placement. The setup miss is what is left on ``bin_ready`` after the split: the port's first inverter drives the 32 muxes' selects through one ``buf_4`` with 0.6 ns of slew, and the rounds sized but did not rebuffer that net. Runs 165 and 169 took both up.

Run 162's layout was drawn by flow/draw.tcl from its eco.def as the release pictures are; eco_a_final.png now shows run 175's. Outside the sign-off command, on the same layout: ``make scan-flush`` with the ECO's DEF flushed all 16 chains (699 or 700 flops on core_clk, 125 on cfg_clk, 764 shifts), and the four-state reset check passed on the netlist written from it (400 core cycles, no unknown control output). Rev A's pins, pin order and outline equal release 1.2's (the frozen check's pins, pin_order and outline items passed).

Sign-off after the revised patch
--------------------------------

Run 175 is ``signoff run signoff/ftdmx_eco.toml`` on the layout of ``make REV=A eco-layout`` with the scripts of commit 558dd83 (run 169's edit and two rounds, and the third round on slew and load alone), with the pending rows of setup, clock slew, slew and load taken out. It took 18 minutes on eight threads. Lines of its report (cut at 190 characters):

::

   PASS  equiv        6 of 6 items passed, 151 s
   PASS  bench        15 of 15 items passed, 267 s
   PASS  frozen       6 of 6 items passed, 302 s
   PASS  electrical   19 of 19 items passed, 331 s
   PASS  slack        36 of 36 items passed, 332 s
   PASS  antenna      1 of 1 items passed, 352 s
   PASS  routing      6 of 6 items passed, 426 s
   PASS  power        4 of 4 items passed, 428 s
   PASS  clocks       16 of 16 items passed, 462 s
   PASS  ir           2 of 2 items passed, 480 s
   PASS  gatesim      22 of 22 items passed, 486 s
   PASS  lvs          11 of 11 items passed, 747 s
   PASS  drc          3 of 3 items passed, 1063 s
   OPEN  goals        2 of 5 items passed, 0 s
           fail die_area_um2: 4.8168e+06 (at most 3.89e+06) [open: 4,816,845 um2 against at most 3,890,000: the output FIFO ECO keeps release 1.2's rev A outline (run 141), and its cause and
           fail cells_added: 2859 (at most 2500) [open: 2,577 against the bound of 2,500 set from the estimate before the layout (run 162): the estimate left out the split on bin_ready (178 
           fail nets_rerouted: 10650 (at most 6000) [open: 10,110 against the bound of 6,000 (run 162): the edit touched about 4,500 nets, and the router moved the wires of neighbours to mak
   FAIL  record       8 of 10 items passed, 0 s
           fail listed: 9 figures are not in runs/signoff.csv (--record writes them): bench_frame_cycles, bench_lanes, eco_frame_lane_cycles, excepted_endpoints, exceptions and 4 more
           fail setup_slack_ns: 0.12557, recorded as -0.23586 (within 0.192)
   SIGNOFF FAIL ftdmx_eco (not signed off): 29 passed; failed: record; open: goals; not applicable: rebuilt, levels, faults

The record check failed because runs/signoff.csv still held run 162's figures; run 176 renewed them. The goals are open on their pending rows: the die area (as release 1.2) and the ECO's own bounds on cells added and nets rerouted, which the layout missed (signoff/pending gives the causes). Outside the sign-off command, on the same layout: the route gate passed on sign-off's parasitics (``make REV=A eco-route-check``: no router violation, 0 of 64,648 nets unrouted, no antenna net, setup +0.113 ns and hold +0.045 ns by the flow's timer), ``make scan-flush`` flushed all 16 chains and the four-state reset check passed on its netlist. The third round changed four cells and two nets.

.. list-table:: Rev A, release 1.2 (run 141), the first ECO layout (run 162) and the ECO as it stands (run 175)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 162
     - Run 175
   * - setup, func, ss / tt / ff (ns)
     - +0.020 / +2.250 / +3.187
     - -0.236 / +2.110 / +3.119
     - +0.126 / +2.457 / +3.357
   * - setup, shift, ss / tt / ff (ns)
     - +8.868 / +9.252 / +9.393
     - +8.868 / +9.253 / +9.393
     - +8.868 / +9.253 / +9.393
   * - hold, func and shift, ss / tt / ff (ns)
     - +0.217 / +0.104 / +0.044
     - +0.212 / +0.102 / +0.041
     - +0.209 / +0.099 / +0.042
   * - TNS at ss (ns)
     - 0
     - -3.621 (31 endpoints)
     - 0
   * - worst path at ss
     - ``bin_ready`` into the output FIFO's clock gates, +0.020
     - ``bin_ready`` into entry 8's clock gate, -0.236
     - ``store_empty_q`` into ``bin_data[37]``, +0.126; ``bin_ready`` into the head's clock gate +0.337
   * - slew and load at ss
     - met (worst slew 1.388 ns)
     - 3 slew pins over 1.5 ns (1.582), 1 load over
     - met (19 of 19 items)
   * - clock slew at tt (ps)
     - 149.7
     - 549.4 (25 pins of the new entry over 150)
     - 146.6
   * - power at the workload (mW)
     - 170.5
     - 171.3
     - 171.5
   * - static IR drop
     - 0.71% (12.8 mV)
     - 0.71% (12.8 mV)
     - 0.71% (12.8 mV)
   * - frame time at four lanes (cycles)
     - 4,666
     - 4,635
     - 4,635
   * - cells added, removed, resized, moved
     - none
     - 2,577, 1,471, 190, 98
     - 2,859, 1,471, 223, 115
   * - nets rerouted
     - none
     - 10,110
     - 10,650

The picture eco_a_final.png is run 175's layout, drawn by flow/draw.tcl from its eco.def; at this scale it looks like release 1.2's, since the ECO's cells stand among the FIFO's in the passage.

What failed or went unchecked
-----------------------------

- Rev A after the ECO (run 175) meets every limit and check but the die area and its own goals: cells added (2,859 against 2,500) and nets rerouted (10,650 against 6,000). The estimate before the layout counted neither the split on ``bin_ready`` nor the rounds' hold buffers, most of which the router's repair adds for ends that meet hold, nor the router's rerouting of about 5,600 neighbours. The bounds stay as set and both rows stand in signoff/pending.
- Rev B after the ECO is not routed clean. Its edit routed clean once every wire was taken off (run 170), but each set of rounds left 22 to 31 router violations at the same three places by the table column's mouths (runs 170 to 172 and 178), and the whole route of the first round's database stood at 815 (run 172). Rev B's sign-off on run 170's layout (run 177) fails routing, DRC, LVS (the same shorts), antenna (4 nets), slew and load, its goals and the record; each is a row of signoff/pending. The committed rev B flow (run 178's) ends with router violations, so ``make signoff`` stops at rev B's route gate.
- On run 170's layout, rev B's pins equal rev A's after the ECO (``scripts/compare_pins.py``, 0 differences over 604 pins), and rev B's netlist is proved equal to rev A's (``make equiv-eco-revisions``, exit 0, with the antenna diodes left out of both netlists). The frozen check of each revision passes (pins, pin order, outline, placement and clock tree against release 1.2's DEF of that revision), so the pins of both equal release 1.2's.
- The scan flush (16 chains, 764 shifts) and the four-state reset check (400 core cycles, no unknown control output) passed on rev A's final layout and netlist after the ECO (run 175's; also on run 169's before its third round); they were not run on rev B's.
- ``signoff run signoff/ftdmx_eco.toml --release`` on rev A's layout (run 179) gave ``SIGNOFF FAIL ftdmx_eco (not signed off): 30 passed; failed: goals``: the die area, cells added and nets rerouted, each open in signoff/pending, count as failures at a release; the record passed on run 176's figures. Rev B's was not run.
- ``make eco-views REV=A`` wrote rev A's hand-off views (clock to ``bin_valid`` at ss, tt and ff: 7.77, 4.08 and 2.52 ns, against 7.16, 3.81 and 2.39 ns in release 1.2). Rev B has none.
- Runs 146 to 178 are not all rebuilt by make: runs 165 to 168 and 171 to 174 are stages of scripts as they then stood, and some of runs 166 to 172 were tried by hand. ``make REV=A eco-layout`` builds run 175's layout with the committed scripts (the layout of run 169 with the third round; the touch of stage stamps between runs kept make from redoing stages whose scripts changed only for rev B or in comments). ``make REV=B eco-layout`` builds run 178's flow.
