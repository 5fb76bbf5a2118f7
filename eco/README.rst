Output FIFO ECO
===============

Release 1.2's drift pass waits 31 cycles a frame at four lanes, because a credit comes back 17 cycles after the issue that took it and the output FIFO has 16 entries (doc/specification.rst, section "Output FIFO and credits"). This ECO removes the wait. The RTL, testbench and layout scripts of release 1.2 stay as they are, so make still rebuilds release 1.2, and the ECO is a set of patches and scripted stages: rev A takes the change on its routed database of release 1.2, and rev B is laid out again from rev A's netlist after the ECO, as release 1.2's rev B is laid out from rev A's netlist.

The change
----------

We looked at two ways to let the drift pass issue every cycle with ``bin_ready`` high:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Timing risk
   * - a 17th entry: a 16-entry store behind the head register, 17 credits
     - 129 flops (128 data bits and the last mark), one clock gate, one more store count bit; the head's read mux takes 16 inputs instead of 15. Synthesis of the patched RTL gives 44,301 cells against 44,285 (10,372 flops against 10,242), since the fully decoded 16-input mux is smaller than the 15-input one.
     - the store count's empty test gains a bit on ``bin_ready`` into the entries' clock gates, release 1.2's worst setup path in rev A (+0.020 ns); one more clock gate on the FIFO's branch, and 129 more loads on the beat bus
   * - a credit returned a cycle earlier
     - a few gates
     - The beat leaves in the cycle that samples ``bin_ready``, so an earlier credit has to come from ``bin_ready`` itself, through the output stage and across the die into the sequencer's issue logic, which drives the drift counters, the rescale queue and the stream registers of every tile. That is a new path from a port with a 4.3 ns input budget into several hundred endpoints, in the same cycle.

We chose the 17th entry. It keeps every path registered, it adds a copy of logic that is already laid out, and the model shows that 17 credits are the least that give full rate (4,703, 4,666, 4,635 and 4,635 cycles for 15 to 18 credits). At two lanes a beat takes two issues, so both versions run the drift pass at full rate there, and the change only moves the point at which the credits run out while ``bin_ready`` is low.

Because synthesis names only the registers, the patch into the layout copies the fan-in cones of every register whose function changed. Those are the 128 head data bits (the whole read mux), the store count, both indices, ``bin_valid`` and ``bin_last``, the enables of all 17 clock gates and bit 0 of the credit count (its reset value), 290 endpoints in all (291 with the empty flag below).

The layout of the first version showed two paths that the RTL itself made long (doc/design_review.rst, rows W5 and W6), and the patch was revised for them before the layouts of runs 169 and 170. The entries' clock-gate enables took ``bin_ready`` through the test for a beat that goes straight to the head; now every beat is written into the entry at the write index, which is free in that case, and the enables depend on the beat and the index alone. The head's 128 data selects were decoded from the store count; now the empty flag is a register kept with the count, checked against it by an assertion. The functional checks were run again on the revised patch (run 168). Before the layout we estimated 1,720 cells copied from the patched netlist, about 1,470 removed with the old cones, some 300 buffers and a clock branch of 26 buffers for the new entry, and 4,000 to 5,000 nets to route again. The ECO's sign-off configurations bound the cells added at 2,500 and the nets rerouted at 6,000, and the frame time at 4,635 cycles (18,540 frame cycles x lanes).

A start that waits for the banks
--------------------------------

The same patches also repair the sequencer's handling of a frame start that waits for the banks (doc/design_review.rst, row W8). When the host stalls the drift pass beyond the allowance, the next frame's ``gate_sweep_start`` is latched while the banks are still held. In release 1.2 and in the first ECO the strobes of that wait were ignored, and ``cnt_ready`` rose in the start cycle itself, where the beat that the histogrammer held was accepted and discarded. With a wait longer than one step the frame lost its first strobes and beat, and the next strobe's time check aborted it.

The patch in ``ftdmx_seq.sv`` changes four things. The strobe counters now start over when the start is latched (or at the previous frame's last beat, for a start latched after that frame's last strobe), not at the start cycle, so the strobes of the wait count as the frame's steps. They are checked against SWEEP_STEPS and FRAME_SWEEPS as the registers stand, since the frame takes its copy only in its start cycle. ``cnt_ready`` stays low through the start cycle, so the first held beat moves in the frame's first accumulation cycle. A frame whose start waited past a strobe is marked behind, and its strobes are not timed until the beat counter's step and sweep equal the strobe counter's at a step boundary, where the lag is 0 again. A ``gate_sweep_start`` out of place during the wait stays DOUBLE_START, as it was in the start cycle. This adds one register (behind), the compare of the two counters and the selection of the configuration, and moves the reset of the strobe counters. The bench run ``start_wait`` covers it at both lane counts, and fails on the first ECO's RTL.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl.patch``, ``model.patch``, ``tb.patch``
     - the RTL, reference model and testbench changes, applied by make to copies in ``build/ftdmx/eco_src``
   * - ``bench_plusargs.txt``
     - the bench runs that the patched bench adds to the sign-off bench (``design_json.py`` writes the patched copy's design description)
   * - ``two_lanes.txt``
     - the bench runs of the two-lane build, the project's own check
   * - ``netlist_patch.py``
     - the functional patch: both netlists simulated on the same random register and port values, the changed endpoints found, their cones copied from the patched netlist down to nets that the routed netlist already computes, and the dead gates found
   * - ``scan_plan.py``
     - where the new flops join the scan chains
   * - ``functional.tcl``
     - rev A's edit of its routed database: the patch, the new entry's clock branch, the scan insertions, placement and repair of the new cells alone, and the route of the nets they touch
   * - ``repair.tcl``, ``ends.tcl``, ``finish.tcl``
     - rev A's ECO rounds (the last on slew, load, failing setup and hold alone), one delay cell ahead of each end that the last round's reroute left short of hold, and the final antenna repair, the nets around any violation left, and fill
   * - ``start_b.tcl``
     - rev B's start netlist: rev A's netlist with its scan chains, patched as rev A's database was, as logic alone
   * - ``seed_def.py``
     - rev B's seed placement: rev A's placement after the ECO, for the cells of rev B's start netlist
   * - ``frozen_table.py``
     - the [frozen] table of rev A's ECO configuration, from the start and final DEFs
   * - ``eco.mk``
     - the make targets

How it is applied
-----------------

Rev A
~~~~~

``make REV=A eco-layout`` runs these stages on rev A's routed database of release 1.2 (``build/ftdmx/tiles_A/eco.odb``):

1. The patched RTL is synthesized with release 1.2's script and settings (``build/ftdmx/eco_synth``).
2. ``netlist_patch.py`` compares the netlist of the routed database with the patched netlist. Register outputs, input ports and macro outputs keep their names through the flow, so both netlists are simulated on the same 4,096 random values of them, with ``scan_en`` and ``test_mode`` low. A register, clock-gate enable or macro input whose value differs, or that only the patched netlist has, takes its cone from the patched netlist. The copy stops at every net whose values the routed netlist already has, and a load of such a net takes the copy nearest to it, so the new loads spread over the old buffer trees. A copied gate whose endpoints all lie in one of the changed units (``u_seq``, ``u_out``) is named into it, as ``u_seq.eco_g1572``, so that both layouts hold the sequencer's copies in the sequencer's placement region. Nets that are nearly constant on random values are never reused. A false match would fail sign-off's equivalence check against the patched netlist, and every net the edit names must be either new or one of the routed netlist's. Since ``test_mode`` is held low, a reused net may equal the patched netlist's only in that mode: the patched netlists are proved equal to the patched synthesis with ``scan_en`` and ``test_mode`` low, as sign-off holds them, and with ``test_mode`` free the proof of rev B's start netlist was not reached.
3. ``bin_ready`` reaches the head's clock gate with about 2 ns left once the clock tree's latency is in, and synthesis, which timed with ideal clocks, put it at the head of the enable cones. Every endpoint that ``bin_ready`` reaches (17 of them: the head's clock gate, ``bin_valid``, ``bin_last``, both indices, the store count and its empty flag) is therefore split on it: two copies of its cone, with the port held at 0 and at 1, and a mux of three ``nand2`` beside the endpoint. The mux's select pins take both polarities of the port's first inverted copy from a pair of inverters in the middle of each group of endpoints within 200 um of each other, which also gives the late port a buffer tree of its own. A ``mux2`` takes 0.6 to 0.7 ns from its select at ss, the pair of ``nand2`` about 0.35 ns.
4. ``functional.tcl`` makes the edit. The new clock gate hangs on the clock net of entry 14's gate, and its branch copies that gate's buffers and inverters (26), so the new flops see the tree of their neighbours. The tree is not rebuilt. The new flops are scan flops like their neighbours and join the core chains by ``scan_plan.py``, which keeps the 15 core chains within one flop of each other (699 or 700 flops). Gates that drive nothing are swept. The new cells are spread by the global placer with every routed cell fixed, those named into the sequencer or the register interface as members of that unit's placement region: the placer keeps every other cell out of a region, and the first edit of release 1.4, without them, left 291 of the patch's cells in a 60 um strip along the sequencer region's west edge at the table column's mouth, where its rounds kept 3 router violations (run 209). The new registers, the new clock gate and the copied branch stay on their templates' places during that placement, so the branch keeps the template's wire lengths (run 162 moved them with the other new cells, and the branch's leaves reached 549 ps of slew at tt). The new cells are buffered on placement estimates, and their setup is repaired there with every other net and cell held (only the patched endpoints are timed, with a 2.5 ns margin for the estimates' optimism). They are legalized with every other cell locked, and the nets that the edit touched lose their wires and are routed again, every other wire as it was. In the edit, the rounds and the finish, a cell that repair adds and that lies in the sequencer's placement region when it is legalized joins the region's group (``REGION_JOIN``, flow/lib.tcl): the buffer on an address pin of twiddle copy 1, whose pins face the sequencer's region, was otherwise legalized 330 um from its pin, over the 0.5 ns pin slew bound (run 214).
5. Three ECO rounds follow, each on sign-off's parasitics of the round before (``repair.tcl``: the release flow's round in flow/eco.tcl, with setup repair allowed to rebuild cones and the router's own repair price of tools/eco_hooks.tcl). The third repairs slew, load and the setup of failing paths alone, by a few of their cells, since a third round of every repair broke more than it mended (run 174). Hold is repaired just under 0 ns (-0.001 ns), against sign-off's own check with its 50 ps of hold uncertainty from the SDC. At 0.02 ns the router's repair pads ends that meet hold for coupling that sign-off does not count (RSZ-9495), and at 0 ns the last round padded 433 ends (run 233). The last round times tt as well as ss and ff, since the new entry's scan inputs are nearest to hold at tt. A round times the cells that it resizes on their old wires and then routes their nets again, so its reroute can move an end that it left at its margin: a resized hold buffer's input net came 42 um shorter and one end of entry 15 40 ps earlier at tt (runs/eco_repairs.rst, "The last round's hold"). So ``ends.tcl`` reads sign-off's parasitics of the last round at the three corners and puts one cell ahead of each end under 0.02 ns of hold at any of them (``insert_buffer -load_pins``, beside the end's pin): the first of ``buf_1`` and three delay cells with which the end meets 0.02 ns and keeps 0.5 ns of setup. Its route redoes the two nets of each new cell and, as every round does, the wire of the clock port's net (flow/eco.tcl). Antenna repair and fill end the layout (``finish.tcl``), which also takes up the nets around any violation that the rounds left.
6. Every detailed route of the edit, the rounds and the finish holds the wires of the nets that it does not change where the router allows (tools/eco_hold_wires.tcl, since the router's option for it is laypnr's own): each net that still has its wires gives way last. In run 175 the router moved the wires of about 5,600 neighbours of the changed nets, 96% of them within 30 um of a new, resized or moved cell in the first round, where the router rips up the nets around those cells' pins to make room; holding them halved that count in a first round (runs 180 and 181).

Rev B
~~~~~

The specification makes rev B the frozen rev A netlist, placed and routed again. Release 1.2's rev B is laid out from rev A's netlist with its scan chains (``build/ftdmx/tiles_A/scan.v``), and rev B after the ECO is laid out the same way from rev A's netlist after the ECO. An ECO on rev B's routed database was tried four ways (runs 170 to 172 and 178): the edit routed clean only once the whole design was routed again, and every set of rounds left 22 to 31 router violations at three places by the table column's mouths, one of them with no ECO cell in it. Those scripts (``whole_route.tcl``, the rounds' padding and whole-route settings, rev B's [frozen] table of the ECO) were last held by commit cb2c0c2.

``make REV=B eco-layout`` runs:

1. ``netlist_patch.py`` against rev A's netlist with its scan chains (without the scan outputs' assignments, since the patch changes no port), with rev A's global placement for the places that the patch gives its copies. It copies the same cones of the patched netlist and splits the same endpoints on ``bin_ready``; the copies stop at that netlist's nets, which have no layout buffers.
2. ``start_b.tcl`` applies the patch and rev A's scan insertions to that netlist as logic alone: the new clock gate and flops take their templates' scan masters and clocks, and dead gates are swept. The result (``build/ftdmx/eco_B/patched.v``) is the start netlist: every gate and flop of rev A's ECO without rev A's clock tree, layout buffers and sizes. ``make REV=B equiv-eco-start-b`` proves it equal to the patched synthesis before it is laid out.
3. ``seed_def.py`` seeds each cell of rev A's netlist at its place in rev A's global placement, which release 1.2's rev B is seeded from, and each cell that the ECO added at its place in rev A's layout after its edit, where that DEF has it under the same name and master family (a copied gate only where rev A's patch made the same gate under that name). Rev A's rounds move only the cells that they resize (37 of the ECO's 2,125 cells in run 209, 15.9 um at most) and its finish none, so rev B's layout runs beside them. Seeded from rev A's final placement alone, where the clock tree, repair and legalization had moved the cells, the start netlist came to 17,229 gcell-edge tracks of global-route overflow, and from rev A's global placement to 15,142 (run 183).
4. Rev B's release flow runs on the start netlist in ``build/ftdmx/eco_B`` with release 1.2's settings: the floorplan at release 1.2's rev B outline (``OUTLINE_DEF``, since the patched netlist's cell area would give a larger one), placement from the seed, clock tree, route, the three ECO rounds of flow/eco.tcl, antenna repair and fill. Three settings are its own. Its ECO rounds split each clock leaf that has a register clock pin over 230 ps at ss on sign-off's parasitics (``ECO_B_CLOCK_SLEW``, flow/eco_clock_leaves.tcl), since the tree that release 1.2's settings build on this placement gave three output FIFO leaves 162.7 ps at tt against sign-off's 150 ps (run 193, runs/clock_slew.rst). The patch's cells (``SEED_SPREAD = eco_* u_*.eco_*``) are spread by incremental global placement from their seeds with every other cell held, as rev A's edit spreads them, since seeded and only legalized they doubled the overflow over the output FIFO against release 1.2's rev B (1,892 tracks against 647 at 1500 to 1650, 850 to 1050 um; spread, 1,364; run 183). The floorplan labels each cell with its unit by name, and by the vote of its neighbours where the name has none, so the sequencer's copies, named into it, go to the sequencer's region: by vote, 46 of them that choose between the register interface's live SWEEP_STEPS and FRAME_SWEEPS and the frame's copy went to the register interface's region 500 um south, and their nets crossed the table column's mouth (run 210). Repair buffers that lie in the sequencer's region join it, as in rev A (``REGION_JOIN``); in every region, the input buffers at the raw pins joined the feedthrough regions, and the clock tree stage added 145 hold buffers beside them (run 217).

In run 190 the route stage routed clean and the rounds left 21, then 16 router violations, at the three places where the ECO on rev B's database had left them, and the third round closed in its last call; layouts from other seeds and round settings had been stopped with 9 to 50 left (runs/eco_fifo.rst). With the leaf split (run 195, the same routed database) the rounds left 2, then 0, and the third round closed in its first call.

Its sign-off configuration, signoff/ftdmx_b_eco.toml, keeps logic against the start netlist, as release 1.2's rev B keeps it against rev A's netlist, and bounds the frame time. The ECO's bounds on cells added and nets rerouted belong to an edit of a routed database, and rev B has none.

Release 1.3
~~~~~~~~~~~

``make signoff`` builds rev A's ECO from a clean checkout (release 1.2's rev A first), then rev A's route gate, scan flush, four-state reset check and sign-off, and release 1.2's rev B layout, beside rev B's start netlist, its proof, its layout and the same checks; then rev B's sign-off, the pin comparisons of rev B after the ECO against rev A after the ECO and against release 1.2's rev B, and the proof that the two revisions' netlists are equal. ``make signoff-release-1.2`` still builds and signs off release 1.2.
