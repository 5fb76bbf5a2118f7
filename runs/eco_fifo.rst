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

Rev A's footprint and rev B from rev A's netlist
------------------------------------------------

Runs 180 to 189 prepared release 1.3: one attempt at each cause of rev A's footprint, and rev B laid out again from rev A's netlist after the ECO instead of an ECO on its routed database.

Cells added. Run 175's rounds added 677 hold buffers: the first round found 3 ends that missed hold and inserted 573 buffers and resized 212 cells, for ends short of the release's 0.02 ns margin and for coupling that sign-off does not count (RSZ-9495). The rounds now repair hold just under 0 ns, against sign-off's own check, whose margin is the SDC's 50 ps of hold uncertainty (``ECO_ROUND_HOLD_MARGIN``). On run 175's edit, a first round so set found 1 end at -0.014 ns and inserted 2 buffers, and changed 93 cells where run 175's changed 816 (runs 180 and 181).

Nets rerouted. Comparing the DEFs of run 175 stage by stage, the edit changed the wires of 5,360 nets of release 1.2 and made 2,157 new ones, the first round changed 3,672 more, the second 1,655 and the third 276. In the first round, 2,769 of the changed nets had no pin on a new, resized or moved cell, and 2,667 of those (96%) lay within 30 um of one: the router takes up the wires around the changed cells' pins to make way, and its incremental global route also took parts of 123 nets' wires off, to lead new nets round gcells over the ECO's adjusted capacity that still had free tracks (GRT-0752, GRT-9010, DRT-9862). The router's ``-first_nets`` makes the named nets give way last; tools/eco_hold_wires.tcl gives it every net that still has its wires, in the edit, the rounds and the finish. On the same first round (runs 180 and 181, hold just under 0 in both):

.. list-table:: First round on run 175's edit
   :header-rows: 1

   * - Run
     - Wires held
     - Nets changed (new)
     - Neighbours moved
     - Within 30 um of a changed cell
     - Route
   * - 181
     - no
     - 2,314 (25)
     - 2,148
     - 1,520
     - 47 nets left after two calls, routed in a third; 840 s
   * - 180
     - yes
     - 1,276 (25)
     - 1,073
     - 990
     - clean after two calls; 806 s

``-allow_congestion`` on the incremental global route, tried with it, changed nothing (the same 552 tracks of overflow and the same reroute of the nets around it), and was dropped.

Rev B. Rev B's start netlist (eco/start_b.tcl) has 44,805 cells and 10,373 scan flops against 44,285 and 10,242 in release 1.2, and is proved equal to the patched synthesis with ``scan_en`` and ``test_mode`` low (``make REV=B equiv-eco-start-b``, EQUIVALENT in 6 s; the same proof fails with exit 1 on a copy with its first nand2 made a nor2, ``make REV=B equiv-eco-start-b-bad``). With ``test_mode`` free, the proof against the patched RTL and against the patched synthesis ended undecided (exit 2), with the core reset synchronizer, whose test bypass feeds the FIFO's reset, as the checker's suspect: the patch reuses nets whose values it simulated with ``test_mode`` low, so the patched netlists (rev A's too) may differ from the patched RTL in test mode, which sign-off holds off.

Run 182 laid it out with the flow of commit 358e0d5, seeded from rev A's final placement after the ECO. Placement met setup (+0.894 ns against +0.889 in release 1.2's rev B), and the route stage routed clean, but its global route needed 53.02% of the tracks against 51.15% in release 1.2's rev B (22,185 gcell-edge tracks of overflow against 15,810), and the ECO rounds left 10 and 9 router violations after the first and second rounds; the third was stopped in its first call at 32. Run 183 compared seeds on the legalized seed alone (global route, no repair):

.. list-table:: Overflow at placement, gcell-edge tracks (run 183)
   :header-rows: 1

   * - Seed
     - Demand
     - Overflow
     - Output FIFO (1500 to 1650, 850 to 1050 um)
     - Mouth at (1690, 1055) um
   * - release 1.2's rev B (rev A's global placement)
     - 47.34%
     - 9,695
     - 647
     - 321
   * - rev A's placement after the ECO
     - 50.20%
     - 17,229
     - 2,162
     - 739
   * - the same, the patch's cells spread
     - 49.72%
     - 16,071
     - 1,549
     - 640
   * - rev A's global placement, the ECO's cells after the ECO
     - 49.37%
     - 15,142
     - 1,892
     - 683
   * - the same, the patch's cells spread
     - 48.78%
     - 14,379
     - 1,364
     - 614

The last is the committed seed (commit 36f372b). Run 185 laid it out: the route stage needed 52.52% (20,662 tracks of overflow) and routed clean, but the first round inserted 1,503 hold buffers and changed 2,024 cells, and its two route calls left 50 and 25 violations. With hold repaired just under 0 (run 186) the first round changed 466 cells and its first call stood at 48; with the other nets' wires held as well (run 189) its calls left 26, 20 and 19, and the ECO's finish (eco/finish.tcl) on that database stood at 23 to 31 in its antenna round's route when it was stopped. Every one of these left its violations at the three places that the ECO on rev B's routed database had left them: 22 at the south-west corner of tile 3's upper bank (1675 to 1700, 1050 to 1061 um), 19 in the table column's crossing with the passage (1075 to 1125, 875 to 900 um) and 2 at (975, 1050) um (run 186). Runs 186 and 189 changed release 1.2's settings of the rounds, and since neither routed clean, the committed flow keeps release 1.2's.

Rev A's route gate. Run 184, ``make signoff`` from a clean clone of commit 027e059, rebuilt release 1.2's rev A byte for byte (its tiles_A/eco.def equals the one of release 1.2's build), and the edit with held wires took 354 s where run 175's took about 22 minutes. Its route gate failed setup at -0.017 ns, on ``bin_ready`` into the head's clock gate. Runs 187 (both rounds repairing to 0.2 ns) and 188 (a third round that also repaired setup) read -0.004 and -0.014 ns there. Sign-off's timing of run 188's layout read +0.116 ns worst (``--only slack,electrical,clocks``: pass). The port budgets count from the mean clock arrival at the registers, and the SDC picks the reference pins from the parasitics loaded when it is read; flow/route_report.tcl read it before sign-off's parasitics. Read again after them, the gate reads +0.114 ns on run 188's layout (commit 36f372b). The rounds read the SDC the same way, and read the head gate's enable short where sign-off did not: they upsized the select inverter ``eco_sel0_p`` in each round, and the legalizer, with every other cell held, moved it 110 and 65 um away from the mux it drives (runs 184 and 188), and run 188's third round 50 um more. The changes of runs 187 and 188 were not kept, and the rounds' reading of the SDC stays as released (flow/eco.tcl).

Release 1.3 from a clean checkout
---------------------------------

Run 190 is ``make signoff`` from a clean clone of commit 36f372b, with build/ a link to an empty folder, on eight threads. While it ran, signoff/pending, runs/signoff.csv and the generated signoff/ftdmx_eco_frozen.toml of its checkout took the content that commit e4731bc holds (the row of cells added removed, the row of nets rerouted renewed, the recorded figures, and make's own table), before the steps that read them; the hand-off views were written afterwards with e4731bc's eco/eco.mk. It rebuilt release 1.2's rev A byte for byte, and rev A's ECO with the committed flow: the edit (435 s) and the three rounds routed clean. Stage by stage, the edit changed the wires of 4,323 nets of release 1.2 and made 2,172, the first round changed 1,001 (2 hold buffers), the second 903 and the third 16. Rev A's route gate passed on sign-off's parasitics (no router violation, 0 of 63,977 nets unrouted, no antenna net, setup +0.106 ns, hold +0.019 ns), the scan flush passed on all 16 chains (764 shifts) and the four-state reset check on its netlist (400 core cycles, no unknown control sample). Rev B's start netlist was proved equal to the patched synthesis (EQUIVALENT, 7 s) before its layout.

Run 191 is ``signoff run signoff/ftdmx_eco.toml --release`` on run 190's rev A, after ``--only bench,slack,power,placement,routing,exceptions,constrained,size,goals --record`` had written its figures to runs/signoff.csv. It took 22 minutes on eight threads. Lines of its report:

::

   PASS  equiv        6 of 6 items passed, 202 s
   PASS  electrical   19 of 19 items passed, 449 s
   PASS  slack        36 of 36 items passed, 465 s
   PASS  frozen       6 of 6 items passed, 522 s
   PASS  routing      6 of 6 items passed, 551 s
   PASS  clocks       16 of 16 items passed, 667 s
   PASS  gatesim      22 of 22 items passed, 681 s
   PASS  ir           2 of 2 items passed, 720 s
   PASS  lvs          11 of 11 items passed, 981 s
   PASS  drc          3 of 3 items passed, 1323 s
   FAIL  goals        3 of 6 items passed, 0 s
           fail pending/cells_added: nothing fails under the pending row ftdmx_eco:goals:cells_added: remove the row
           fail die_area_um2: 4.8168e+06 (at most 3.89e+06) [open: ...]
           fail nets_rerouted: 8036 (at most 6000) [open: ...]
   SIGNOFF FAIL ftdmx_eco (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults

Every check passed but the goals. Cells added came to 2,187, within the ECO's bound of 2,500, so its pending row went; nets rerouted came to 8,036, over the bound of 6,000, and its row stands with the new figure. The lock check is not applicable in the clone, which has no locked limits beside it. Against run 175:

.. list-table:: Rev A: release 1.2 (run 141), the ECO of run 175 and release 1.3 (run 191)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 175
     - Run 191
   * - setup, func, ss / tt / ff (ns)
     - +0.020 / +2.250 / +3.187
     - +0.126 / +2.457 / +3.357
     - +0.108 / +2.267 / +3.219
   * - setup, shift, ss / tt / ff (ns)
     - +8.868 / +9.252 / +9.393
     - +8.868 / +9.253 / +9.393
     - +8.868 / +9.252 / +9.393
   * - hold, func and shift, ss / tt / ff (ns)
     - +0.217 / +0.104 / +0.044
     - +0.209 / +0.099 / +0.042
     - +0.107 / +0.019 / +0.018
   * - TNS at ss (ns)
     - 0
     - 0
     - 0
   * - worst slew at ss (ns, limit 1.5)
     - 1.388
     - met
     - 1.489 (a bank's address pin)
   * - clock slew at tt (ps)
     - 149.7
     - 146.6
     - 147.1
   * - power at the workload (mW)
     - 170.5
     - 171.5
     - 171.5
   * - static IR drop
     - 0.71% (12.8 mV)
     - 0.71% (12.8 mV)
     - 0.71% (12.8 mV)
   * - frame time at four lanes (cycles)
     - 4,666
     - 4,635
     - 4,635
   * - cells added (bound 2,500)
     - none
     - 2,859
     - 2,187
   * - nets rerouted (bound 6,000)
     - none
     - 10,650
     - 8,036

Hold at tt and ff now has 19 and 18 ps in hand beyond the SDC's 50 ps of uncertainty, where run 175's rounds had padded it to 99 and 42 ps with 677 buffers.

Run 192 is the sign-off of rev A inside run 190's ``make signoff``, after the pending row of cells added had gone: ``SIGNOFF OPEN ftdmx_eco (not signed off): 29 passed; open: goals``, with the record passing on the figures of the ``--record`` run. Its rtl check notes that 920 of 32,781 compare points rest on 20,000 random cycles, not on a proof.

In the same run, rev B was laid out from its start netlist with the committed seed and spread, beside rev A's checks. Placement met setup (+0.873 ns), the route stage routed clean in 12.5 minutes (52.26% of the tracks at its global route, 20,066 gcell-edge tracks of overflow), and release 1.2's three ECO rounds followed: the first added 954 hold buffers and changed 1,186 cells and left 21 router violations, the second changed 201 cells and left 16, and the third, whose route goes on from the violations left, changed 37 cells and ended clean in its third call, after 2 were left in each of the first two. The rounds took 22, 14 and 19 minutes. Run 182's rounds, from the seed of rev A's final placement, had left 10 and 9 violations after the first two; this layout's first two left more, and its third closed, so whether rev B closes at its routing floor after the ECO rests on the router's last calls, at the same three places. Rev B's route gate passed (0 violations, 0 of 56,604 nets unrouted, no antenna net, setup +0.405 ns, hold +0.067 ns), and so did its floorplan and scan targets (15 core chains of 699 or 700 flops and the cfg_clk chain of 125), the scan flush (16 chains, 764 shifts) and the four-state reset check. Its pins equal rev A's after the ECO and release 1.2's rev B's (604 pins, 0 differences each, ``make eco-pin-compare``). ``signoff run --only bench,slack,power,placement,routing,exceptions,constrained,size,goals --record`` on it passed the eight checks, open only on the die area, with setup +0.406 ns, hold +0.067 ns and 169.3 mW. ``make equiv-eco-revisions`` proved its final netlist equal to rev A's (exit 0, 3 s). ``make eco-views REV=A`` and ``REV=B`` wrote the hand-off views of both from run 190's layouts, each corner's timing view in a session of its own: clock to ``bin_valid`` at ss, tt and ff 7.52, 4.00 and 2.50 ns in rev A and 6.68, 3.53 and 2.22 ns in rev B (the first entry of each table).

Run 193 is the sign-off of rev B inside run 190's ``make signoff`` (``signoff run signoff/ftdmx_b_eco.toml``, 17 minutes): ``SIGNOFF FAIL ftdmx_b_eco (not signed off): 28 passed; failed: clocks; open: goals``. Lines of its report:

::

   PASS  frozen       1 of 1 items passed, 65 s
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed, 571 s
           fail slew/func/tt_025C_1v80: 162.74 ps (at most 150), u_out.g_entry[11].data[11]$_DFF_P_/CLK; 27 of 10613 pins over
           fail slew/shift/tt_025C_1v80: 162.74 ps (at most 150), u_out.g_entry[11].data[11]$_DFF_P_/CLK; 27 of 10613 pins over
   PASS  lvs          11 of 11 items passed, 858 s
   PASS  drc          3 of 3 items passed, 987 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 4.7147e+06 (at most 3.8e+06) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ftdmx_b_eco (not signed off): 28 passed; failed: clocks; open: goals; not applicable: lock, rebuilt, levels, faults

Rev B's frozen logic against its start netlist, the equivalence with the patched synthesis, DRC, LVS, antenna, timing, slew and load pass. The clock slew at tt fails on one leaf of the output FIFO's entry 11, ``clknet_leaf_4__000732_``: 8 registers over 256 x 133 um behind one buf_16, 162.74 ps against 150 ps, 27 of 10,613 clock pins over. Release 1.2's rev B had 120.8 ps with the same leaf span limit (``CLOCK_LEAF_SPAN`` of 300 um). It was found after the layouts and not attempted; it stands in signoff/pending with that cause. ``make signoff`` of run 190 ended with rev B's sign-off failing on a check that the pending list did not then hold (exit 2); with the rows listed, the release run 194 counts them as open items that fail at a release, and the plain sign-off was not run again.

.. list-table:: Rev B: release 1.2 (run 142) and release 1.3 (run 193)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 193
   * - setup, func, ss / tt / ff (ns)
     - +0.224 / n.r. / n.r.
     - +0.406 / +2.697 / +3.547
   * - setup, shift, ss / tt / ff (ns)
     - n.r.
     - +8.888 / +9.266 / +9.398
   * - hold, func and shift, ss / tt / ff (ns)
     - n.r. / n.r. / +0.072
     - +0.274 / +0.131 / +0.067
   * - TNS at ss (ns)
     - 0
     - 0
   * - worst slew at ss (ns, limit 1.5)
     - 1.231
     - 1.358 (a bank's address pin)
   * - clock slew at tt (ps, limit 150)
     - 120.8
     - 162.7 (fails, listed)
   * - power at the workload (mW)
     - 169.2
     - 169.3
   * - static IR drop
     - 0.72% (13.0 mV)
     - 0.72% (13.0 mV)
   * - frame time at four lanes (cycles)
     - 4,666
     - 4,635

Run 194, ``signoff run signoff/ftdmx_b_eco.toml --release`` on the same layout with the clock slew rows listed, gives ``SIGNOFF FAIL ftdmx_b_eco (not signed off): 28 passed; failed: clocks, goals``: at a release the listed clock slew and the die area count as failures, and nothing else fails.

The release 1.2 figures are those of the README's table of release 1.2 (n.r.: not in that record). Rev B is not an edit of a routed database, so cells added and nets rerouted are not bounded for it.

What failed or went unchecked
-----------------------------

- Rev A after the ECO (run 191) meets every limit and check but the die area and the ECO's bound on nets rerouted (8,036 against 6,000). Held wires and hold repaired against sign-off's check cut the count from 10,650 (run 175), but the edit's own route changes 4,323 nets of release 1.2 besides the 2,172 it makes. The bound stays as set and the row stands in signoff/pending. Cells added (2,187 against 2,500) now meet their bound.
- Each of rev A's causes got one attempt in the committed flow, and the two were not separated in a whole layout: runs 180 and 181 measure the held wires on one round alone, and run 175 against run 191 measures both together.
- Rev B after the ECO (run 193) fails its clock slew at tt on one leaf of the output FIFO (162.74 ps against 150 ps, 27 pins), listed in signoff/pending and not attempted; rev B is not signed off after the ECO on that count as well as its die area. The 27 pins lay on three leaves (entries 11, 13 and 2), not one; release 1.3.1 fixes the slew in rev B's ECO rounds (runs/clock_slew.rst, runs 195 to 201).
- Rev B after the ECO routed clean in run 190 only in its third round's third call; runs 182 and 185 to 189, with other seeds and round settings, were stopped with 9 to 50 violations left at the same three places. A rebuild at another thread count, or any change upstream of rev B's rounds, may end with router violations there.
- The patch is simulated with ``test_mode`` low, and with ``test_mode`` free the proof of rev B's start netlist against the patched RTL and against its synthesis ended undecided (exit 2). The patched netlists of both revisions are proved equal with ``scan_en`` and ``test_mode`` low, as sign-off holds them; scan capture in test mode was not checked against the RTL.
- The ECO rounds (flow/eco.tcl, as released) read the SDC before sign-off's parasitics, so their port budgets count from reference pins chosen on estimates. The route gate now reads the SDC again after the parasitics (commit 36f372b); the rounds were left as released, since release 1.2 rebuilds from them.
- The lock check is not applicable in a clone without the locked limits beside it (run 191); in the project's own checkout it compares them.
- Runs 146 to 189 are not all rebuilt by make: runs 165 to 168, 171 to 174 and 180 to 189 are stages of scripts as they then stood or tried by hand, and runs 184, 187 and 188 shared one clone's build. ``make signoff`` builds release 1.3 as run 190 did.
