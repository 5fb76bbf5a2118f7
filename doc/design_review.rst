Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each working concrete cases through it. A second reading of the plan added six cases (S1 to S6). The plan's second revision, which gives each lane its own bank pair in a tile, was reviewed in the same way and gave rows D1 to D4. The arrangement tried at 28%, whose banks face their port 0 sides towards the core edges, was reviewed from the specification and doc/floorplan.rst alone and gave rows P1 to P6. It was not kept (runs/area_recovery.rst), so its rows name what its runs showed. The output FIFO ECO (eco/README.rst) was reviewed from its specification section and its RTL patch before it was laid out, working its cases cycle by cycle and in small simulations of the patched output stage against the sequencer's credit logic, and gave rows E1 to E8. W1 to W4 came from the layout work, W5 and W6 from the ECO's layout, W7 from rev B's sign-off after the ECO. W8 came from working the integration notes' case of a host stall beyond the allowance through the sequencer, W9 from comparing the constraints' account of the SRAM pin slew with what the flow and sign-off apply, and W10 from the layouts of release 1.4 that did not route. Every row below names the fix and the test or run that covers it. Bench runs are those of tb/ftdmx_tb.sv (listed in tb/README.rst), model tests those of model/test_model.py.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset asserted just before the ``cfg_clk`` edge that samples a table write's acknowledge leaves the slave and the handshake apart, and no response ever comes. An asynchronous reset also drops port outputs inside their budgets.
     - serious
     - Both resets pass two-register synchronizers and reset every register synchronously. The handshake registers of both domains clear together from one combined reset registered on a ``cfg_clk`` edge.
     - bench run ``resets`` (each reset alone at every cycle offset of a table access, both ``cfg_clk`` phases, from a random start, every access answered); the same run on the netlists by sign-off's gate simulation; reset paths timed as data
   * - R2
     - A core reset after beat 401 leaves the source one beat ahead, and every later frame lands one place late.
     - serious
     - After a core reset or an error the block is disarmed and discards beats until firmware writes START.
     - bench run ``recovery``
   * - R3
     - Step 255's counts arrive after the next ``gate_sweep_start``. A step count restarted by the strobe adds them into step 0.
     - serious
     - Step and sweep come from the beat count alone. Strobes only start frames and are counted and checked against the beat count, with a sticky error.
     - bench run ``strobes`` (late beats, back-to-back sweeps, next frame's strobe in the drift pass, missing and doubled strobes)
   * - R4
     - A twiddle write that crosses at the transform start is answered OKAY and lands while the lanes read the table.
     - minor
     - The core decides at the table port. A transform starts only with no twiddle access pending, and an access that meets a running transform is answered SLVERR with no effect.
     - bench run ``tables`` (a write in each cycle around the transform start, checked by read-back and by the frame result)
   * - R5
     - ``bin_ready`` held low past the frame's slack lets the next frame's first sweep overwrite spectrum values not yet read.
     - minor
     - A latched start waits until the drift pass has issued its last bank read, with ``cnt_ready`` low. The integration notes give the stall allowance.
     - bench run ``backpressure``
   * - R6
     - A table access during a long core reset stalls the CPU bus, and a configuration write during the reset is lost if the core keeps a copy.
     - minor
     - Table accesses during a core reset get SLVERR with no effect, and STATUS shows the reset. The core reads the configuration registers at frame start.
     - bench runs ``resets`` and ``tables`` (accesses during the reset and in its first cycle after)
   * - R7
     - A twiddle entry 0 of 0x8000 reads as -1, so every W^0 butterfly negates its difference.
     - minor
     - Twiddles are scaled by 32767, so entry 0 is 0x7FFF and the rounded product returns its input exactly.
     - model tests of the tone and of W^0 (the wrong scale moves the 20-cycle tone's peak power by 23.5% in the model); the bench loads tables built by the same rule
   * - R8
     - The outer macro rows need 2,529 um, and a 3:2 core at 1.0 mm2 of cells is about 2,670 um wide.
     - serious
     - The width may go to 1.6 times the height. The floorplan is chosen by a study at the first synthesis with a second candidate of turned banks in columns.
     - floorplan study in runs/ (placement and global route of both candidates at both outlines)
   * - R9
     - About 350 nets cross the south row through 141 um of gaps, 128% of the usable tracks.
     - serious
     - Gaps are sized from the count of crossing nets, and the register interface sits in the south channel.
     - global-route congestion of the gaps in the floorplan study, with zero overflow
   * - R10
     - The middle band would hold about 0.95 mm2 of cells in 1.06 mm2 of placeable area.
     - serious
     - Every region at most 65% of cells and taps at placement, logic spread into the outer channels, halos of 20 um only along pin segments.
     - per-region density at placement, in the floorplan study and in CI (scripts/check_floorplan.py)
   * - R11
     - 145 south pins do not fit under one 61 um gap.
     - minor
     - South pins are spread along the south edge under the register interface, with only clocks and resets at the gap.
     - pin sides and positions in scripts/check_floorplan.py
   * - S1
     - START early in the gate-reset gap, while two stale beats of the last step still wait, arms the block with ``cnt_ready`` low. The next frame takes the stale beats as its first, and every later frame is rotated by two beats with no error.
     - serious
     - After START the block keeps accepting and discarding beats until a new ``gate_sweep_start`` starts a frame. ``cnt_ready`` is low only while a latched start waits for the banks.
     - bench run ``recovery``
   * - S2
     - After a cfg reset alone the block arms itself after the current frame and starts the next one on reset-value configuration.
     - serious
     - A cfg reset disarms the block (the frame in progress finishes), and a new frame needs START, which firmware writes after restoring the configuration.
     - bench run ``recovery``
   * - S3
     - A strobe latched while disarmed starts a frame at once on START, ahead of any sweep, so the real frame brings one strobe too many and recovery fails every time.
     - serious
     - Strobes are ignored while disarmed, and a disarm clears a pending start.
     - bench run ``recovery``
   * - S4
     - The two clock pins are timed as aligned. A chip that brings ``cfg_clk`` 150 ps late breaks hold on the register-to-register crossings, which neither block nor chip sign-off sees.
     - serious
     - The integration notes give a pin-to-pin skew limit of 100 ps, the constraints add it to the setup and hold uncertainty between the two clocks, and chip integration checks it at the block pins.
     - constraints/func.sdc and sign-off timing of the crossing paths
   * - S5
     - A core reset clears the feedthrough registers, so raw words are lost on a bus with no ready.
     - minor
     - The feedthrough stages have no reset and no clock gate and keep passing data through either reset.
     - the feedthrough check in every bench run, including ``resets``
   * - S6
     - The 26-bit power field has no stated scale. Two natural readings differ by a factor of 8, and rounding can carry out of the field.
     - minor
     - The field is ``min((I + 4) >> 3, 2^26 - 1)`` with the exponent in bits 31:26, and the host's formula is stated.
     - model tests of the output word; every bench run compares output words with the model
   * - E1
     - The FIFO full with ``bin_ready`` low: 17 beats held, and an 18th issue would overflow the store.
     - did not hold
     - None needed. Every issue takes a credit and a credit comes back only a cycle after a beat leaves, so the FIFO holds at most 17 beats and at most 16 in any cycle a beat arrives. The store-full assertion (``ftdmx_out.sv:129``) still marks the 18th beat.
     - bench run ``fifo`` (``bin_ready`` low from before the drift pass, nothing moving for 200 cycles, then a beat in every cycle to beat 511); the patched unit bench's ``store_full`` case on the patched RTL, run by hand and recorded in the bench patch's tb/README.rst (the 18th beat fires the assertion)
   * - E2
     - The 16th and 17th beats of a burst: the 4-bit indices wrap at 15 and the store count reaches 16.
     - did not hold
     - None needed. The wrap test is the natural 4-bit wrap, entry 15's clock gate opens at ``write_index`` 15, and the 5-bit count holds 16.
     - bench run ``fifo`` (stalls after beats 100, 233 and 370, each filling the FIFO from another store entry and draining it without a gap, every beat checked against the model)
   * - E3
     - ``bin_ready`` toggling every cycle over a long run of beats.
     - did not hold
     - None needed. Occupancy stays at or below 17, and half rate needs only about nine credits, so this case guards against an overflow rather than testing the 17th entry.
     - bench run ``fifo`` (toggling from a full FIFO to the frame's end)
   * - E4
     - The last beat of a frame held in the new entry: ``bin_last`` must come from the same entry as the data, and FRAME_DONE only when that beat moves.
     - did not hold
     - None needed. ``bin_last`` and ``bin_data`` take the same entry at the same index.
     - bench run ``fifo`` (beats 495 to 511 held together, FRAME_COUNT and FRAME_DONE unchanged until beat 511 moves with ``bin_last``)
   * - E5
     - Two lanes: two issues a beat, the first half waiting in ``first_words``, and a credit taken once a beat.
     - did not hold
     - None needed. At two lanes the drift pass ran at full rate before the ECO, and 17 credits only move the point where they run out while ``bin_ready`` is low.
     - ``make eco-two-lanes`` (all eleven runs of the patched bench built at two lanes), and ``make eco-two-lanes-bad`` (the ``fifo`` run fails on release 1.2's RTL)
   * - E6
     - A core reset in mid-drain, and one in the cycle that writes the new entry: the entry's gated clock is not reset-qualified, so entry 15 takes the beat while the count and indices clear.
     - did not hold
     - None needed. The count and both indices reset to 0, so that entry is read again only after it is written again, and ``popped`` and the credits reset together, so no stale credit or beat leaks out.
     - bench run ``fifo_resets`` (a core reset alone in mid-drain, a core reset swept over five edges around the 17th entry's write, a cfg reset alone in mid-drain, both resets together, each at the minimum length, an access in the first cycle after each, and a whole frame after each)
   * - E7
     - Full rate rests on the 15-cycle latency from a drift-pass issue to the FIFO. A pipeline stage added later in a tile would need an 18th credit to keep the rate, though it could never overflow the FIFO.
     - minor
     - None in the ECO. The specification gives the latency and the 17-cycle loop, and the model's schedule gives 4,703, 4,666, 4,635 and 4,635 cycles for 15 to 18 credits.
     - bench run ``workload`` (fails above 4,635 cycles at four lanes), and bench run ``fifo`` (a gap after a stall fails it)
   * - E8
     - The integration notes, the README and the tools notes still gave release 1.2's frame time, stall allowance and the FIFO's read past its 15th entry.
     - minor
     - Rewritten for the ECO: doc/integration.rst gives the allowance from the measured frame time, the README the release's figures, tools/README.rst that the 16-entry store has no such read.
     - reading of the documents against the specification
   * - W1
     - Found in placement. At 52% with the synthesized 0.54 mm2 of cells, 20 um and 10 um halos take about 0.36 mm2 of the 1.03 mm2 outside the macros. Rows fill to 85 to 89%, repair runs out of room (WNS -5.3 ns) and rev B does not legalize.
     - serious
     - Halos of 10 um along the SRAMs' pin segments and 5 um elsewhere, taken from the LEF pin positions.
     - runs/halos.rst (runs 04 to 09)
   * - W2
     - Found in the power grid. A bank turned by 90 degrees has its met4 supply bars parallel to the met5 straps, so no via joins them and the bank is unpowered.
     - serious
     - met5 straps in sets of four at 54.4 um, so that a strap pair of the right nets lies on the bars at each end of every turned bank.
     - runs/turned_sram_grid.rst; the floorplan stops if an SRAM supply pin has no via
   * - W3
     - Found in routing. At 52% the macros cover 73% of the core, and the three tables stacked in the middle column block the east-west channel between the bank rows. Global route overflows by about 272,000 track-edges and detailed routing leaves 480,000 violations, mostly met4 shorts over the rescale table. A sweep of the outline down to 15% keeps the overflow at that spot.
     - serious
     - Still open. The plan's three bands at the 31% outline they need also overflow (116,726 tracks), and the demand by net class shows the crossbar's write fan-out from every lane to all eight banks as the largest share. Routing needs two lanes or an arrangement with the tables out of the middle channel, which is an architecture change for a review of its own. The second revision of the plan removes the crossbar (rows D1 to D4).
     - runs/outline_sweep.rst, runs/bands.rst, runs/routing_demand.rst, runs/signoff_first.rst
   * - W4
     - Found by the four-state check. ``bin_last`` came from the output head register, which had no reset, so it was unknown until the first beat.
     - minor
     - ``bin_last`` resets with ``bin_valid``.
     - ``make xcheck`` on the RTL and the synthesized netlist
   * - W5
     - Found in the output FIFO ECO's layout (runs 150 to 165). The 17 entries' clock-gate enables took ``store_write``, which holds ``bin_ready`` through ``head_from_beat``, so the late port ran into 17 clock gates that sit early in the tree; after splitting on the port the gates still missed setup by up to 0.89 ns at ss, and the split's cells had to stand in full rows beside the gates.
     - serious
     - The ECO's RTL patch enables entry ``i`` on ``beat_valid`` and the write index alone. A beat that goes straight to the head is also written into the entry at the write index, which is free because the store is empty, and the index and count do not move for it (doc/specification.rst, "Output FIFO and credits").
     - the ECO's bench with its ``fifo`` and ``fifo_resets`` runs, mutants and coverage (run 168), ``make eco-two-lanes``, and equivalence of the routed netlist with the patched RTL at sign-off
   * - W6
     - Found in the output FIFO ECO's layout (runs 162 to 165). The head's 128 data bits select on ``store_empty``, which was decoded from the 5-bit store count, and the decode then fanned out to 128 muxes across the FIFO: -1.16 ns at ss after one ECO round.
     - serious
     - The empty flag is a register kept with the count, and an assertion in the RTL checks it against the count every cycle.
     - the ECO's bench (run 168); ``make eco-assert-bad`` runs the output stage's unit bench on a copy of the patched RTL whose flag stays set on the first write and sees the assertion fire first
   * - W7
     - Found in rev B's sign-off after the output FIFO ECO (run 193). An entry's 128 data registers lie across the whole FIFO with their bits, and rev B's tree after the ECO gave three entries leaves of 518 to 617 um of wire behind mid-level nets near 200 ps: 162.7 ps at tt on 27 register clock pins, against sign-off's 150 ps.
     - serious
     - Rev B's ECO rounds split each clock leaf with a register clock pin over 230 ps at ss on sign-off's parasitics, a copy of its driver taking the far half of its sinks (flow/eco_clock_leaves.tcl, runs/clock_slew.rst).
     - sign-off's clock slew at tt in both modes on rev B (runs 196, 199 and 201: 137.07 ps, none over)
   * - W8
     - A host stall beyond the allowance makes the next frame's start wait for the banks. The strobes of the wait were ignored, since the strobe counters started at the start cycle, and ``cnt_ready`` rose in the start cycle, where the beat that the histogrammer held was accepted and discarded. With a wait past one step, the next strobe found too many beats: STROBE_TIME, the frame aborted and the block disarmed.
     - serious
     - The strobe counters start at the latch and count the strobes of the wait, ``cnt_ready`` stays low through the start cycle, and the strobes of a frame that waited are not timed until its beats have caught up with the steps started (eco/README.rst, "A start that waits for the banks").
     - bench run ``start_wait`` at four and two lanes (starts held past 2 and 25 of their strobes), which fails on the first ECO's RTL (run 212); the proof of rev B's start netlist against the patched synthesis (run 208)
   * - W9
     - The constraints and sign-off configurations said that the SRAM address and mask pins were held to 0.5 ns, but the flow read SRAM views without their pin limit, so only the design's 1.5 ns applied. Rev A had 1.489 ns at an address pin at ss, far outside the 0.04 ns to which the macros' tables are characterized.
     - moderate
     - The layouts after the ECO read SRAM Liberty with 0.5 ns on those pins, in repair and in sign-off, which no longer lists them as exceptions (Makefile, ``PIN_SLEW_LIBS``).
     - sign-off's electrical check with the 0.5 ns copies, seen to fail on release 1.3.1's layouts (runs 204 and 205: 128 and 134 pins over at ss, worst 1.489 and 1.391 ns) and on release 1.4's first rev A (run 214: 3 pins, worst 0.681 ns); no SRAM pin is over it on release 1.4's layouts, in both modes at every corner (run 244, runs/eco_repairs.rst), the worst at 0.462 ns in rev A and 0.376 ns in rev B at ss (``make eco-sram-pin-slew``)
   * - W10
     - The sequencer's placement region keeps out every cell that is not a member of its group, and the ECO's copied gates and repair buffers belonged to none. Rev A's edit left 280 of the sequencer's new gates in a strip along the region's west edge at the table column's mouth, where the route kept 3 violations, and a buffer on a twiddle address pin that faces the region stood 330 um from it (0.681 ns at ss). Rev B's floorplan voted 46 of the new gates into the register interface's region, 500 um south, and its route left 968 violations at the same mouth.
     - serious
     - The patch names each copied gate into its unit (``u_seq.eco_gN``), the edit makes those of the sequencer members of its region before placing them, rev B's floorplan labels them by name, and a repair buffer that lies in the sequencer's region when it is legalized joins it (``REGION_JOIN``, flow/lib.tcl; eco/README.rst).
     - the route gates of both revisions after the ECO (0 violations, run 244) and sign-off's routing check and the SRAM pins in its electrical check (run 244); run 209 (rev A) and run 210 (rev B) show the failure
   * - D1
     - After a core reset alone, the core's synchronizer releases one or two ``core_clk`` cycles before the combined handshake reset register, which is clocked by ``cfg_clk``. A slave that takes "core in reset" from the core's own reset accepts a twiddle write at the last ``cfg_clk`` edge of the combined reset and toggles the request, and that same edge clears it. Request and acknowledge then both read 0, so the write is never answered, or is answered OKAY with no effect.
     - serious
     - The slave's "core in reset" (SLVERR, STATUS.CORE_RESET and acceptance of table accesses) comes from the combined handshake reset register and holds until that register releases.
     - bench run ``resets`` (a table write and a table read in the ``cfg_clk`` cycle before, at and after the combined reset's release, after a core reset alone at both phases of ``cfg_clk``, each answered and the table checked by read-back)
   * - D2
     - Two turned banks take 1,366 um of the core's height, so the passage between them is at most 229 um tall in rev A and 191 um in rev B. The lanes and post slices alone (0.36 to 0.40 mm2) would fill 66 to 74% of the rev A passage and 79 to 88% of rev B's, before the sequencer and the output FIFO. Compact tiles do not fit, and each tile spans about 500 by 1,560 um, the spread shape that cost the first layout its wire.
     - serious
     - A tile's region is its segment of the passage plus the channels on both sides of its banks over their full height. The wire of that shape is measured by a trial placement at the rev B outline before a candidate is chosen. If three well-founded arrangements still overflow at 52%, utilization is listed as missed with its best figure, and the flow goes on at the smallest outline that routes.
     - the floorplan study in runs/ (placement and global route of each candidate at both outlines, wire and overflow by net class)
   * - D3
     - Four turned bank columns leave 724 um of the width, room for one table column. Outside the passage that column holds one table above and one below, so the third table stands in the passage. With two tables stacked from the south edge the passage at the table column is 79 um tall in rev B, against at least 267 nets that cross there (raw bus 129, western post words 64, eastern count beats 34, sequencer stream 40). The tables would also cover the south centre, where the clock and reset pins and the register interface sit.
     - serious
     - The eleven macros are packed with their pin channels at the rev B height before the tiles are assigned. The narrowest west-to-east section is sized from the nets that cross it, with at least 125 um free for routing in the passage or between the tables.
     - the floorplan study in runs/ (congestion at the narrowest section, and the detailed route of the chosen candidate)
   * - D4
     - With SWEEP_STEPS = 1 a row would be read again four beats after it was read, inside the accumulator's read-modify-write, and would need forwarding.
     - did not hold
     - None needed. SWEEP_STEPS is clamped to 16 to 256, so a row comes back at least 64 beats later, well after its write has landed.
     - bench run ``extremes`` (clamping of written values below 16); the model's bank schedule check at N = 16
   * - P1
     - The met5 period is fitted to each revision's bank rows (53.58 um in rev A, 54.39 um in rev B at 28%), so the two revisions feed met5 at different heights along the west and east die edges, and a chip grid drawn for one misses the other's straps.
     - minor
     - None in the layout, since the lattice must sit on both rows of turned banks; the same holds for the kept arrangement (54.26 and 55.11 um at 27%). doc/floorplan.rst and the integration notes give each revision's period and feed heights.
     - the grid stage's via check on every SRAM supply pin (it stops on a pin without vias) and sign-off's IR drop with the feed points of signoff/ftdmx_sources.toml and ftdmx_b_sources.toml, in both revisions
   * - P2
     - The rescale table's read port faces twiddle copy 0's write port across 44.1 um, about 100 signal pins with 24 um of rows between the two pin halos, so their nets leave sideways into the 83 um channels that also carry a bank's port 1.
     - minor
     - Kept as in release 1.1, where it routed, in both arrangements. The gap can grow by whole 6.9 um grid steps (RESCALE_GAP) if the corners crowd.
     - the router's check and the congestion map at placement, and the detailed route's violations, in both revisions (runs/area_recovery.rst)
   * - P3
     - Port 1's far address end (five address bits and the select) lies 8 um from the south or north core edge, inside the 10 um pin halo, so its registers have no rows there.
     - did not hold
     - None needed. The address registers stand in the channels beside the bank, and the address is registered one cycle ahead of the macro.
     - sign-off's setup and hold at ss and ff in both modes (macro input paths), DRC and the router's violations at the far ends
   * - P4
     - The north strobes stand at 1,300 and 1,340 um from the west die edge, over twiddle copy 1, so each detours about 800 um to the sequencer.
     - minor
     - Kept, since rev B must keep their offsets and their 3.4 ns input budget holds.
     - sign-off's setup on the ``gate_*`` input paths at ss, and the pin comparison
   * - P5
     - Bank 0's write data, now in the west edge channel, and the accumulator's read-modify-write loop (about 1.9 mm round a bank) must close in one cycle.
     - serious
     - The bank paths held, but the arrangement drew tile 1's lane to the west edge, and rev B's setup on that lane's multiplier did not close after the ECO rounds (-0.571 and -2.05 ns). Bank 0's write registers also stood east of the bank until they were held at their pins (``PIN_REGISTERS``). The arrangement was not kept.
     - sign-off's setup at ss_100C_1v60 in both revisions, runs 134 to 138 (runs/area_recovery.rst)
   * - P6
     - If the clock pins split over the two south mouths, ``core_clk`` and ``cfg_clk`` enter about 480 um apart and eat into the 100 ps pin-to-pin skew.
     - did not hold
     - None needed. The pin script puts all four clock and reset pins in the mouth nearest the table column's centre.
     - the pin comparison, and sign-off's port skew at the crossing registers
