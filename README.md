# ftdmx

ftdmx is the Fourier-transform ion-mobility demultiplexer of the acquisition ASIC, a sky130hd block clocked at 104 MHz. Over each frame it sums the histogrammer's counts for 16 mass channels and 256 chirp steps over several sweeps, transforms every channel with a 256-point FFT on four butterfly lanes, and turns each spectrum into 128 drift bins by squaring and interpolation. The bins leave on a 128-bit stream, an AXI4-Lite slave at half the clock loads the tables, and a 128-bit raw-capture bus passes through in two cycles. Eleven SRAM macros hold the frame (eight banks) and the tables. The datapath is four bank-pair tiles, each a lane, a post slice, an accumulator slice and its own two banks, driven by one sequencer. The design is flat, one level, so the sign-off timing is the flat timing.

<img src="runs/tiles_a_final.png" width="440" alt="rev A, final layout"> <img src="runs/tiles_b_final.png" width="440" alt="rev B, final layout">

The pictures are the final layouts of rev A (left) and rev B (right) of release 1.2, drawn by flow/draw.tcl from the DEFs of runs 141 and 142 (met1 to met3 shown, the power grid left out): banks turned in four columns of two, the tables in the middle column, and each tile's logic in the passage between its banks and in the channels beside them. The specification is in doc/ (specification.rst, interface.rst, floorplan.rst, integration.rst, design_review.rst), the run records in runs/.

## Targets and results

The figures come from the whole sign-off runs 141 (rev A) and 142 (rev B), which `make REV=A signoff-revision`, `make REV=B signoff-revision` and `make pin-compare` made from a clean checkout of commit 6319728, whose layout commit 6f27987 on main rebuilds byte for byte through the clock tree (runs/area_recovery.rst). Every figure of a path through an SRAM rests on the macros' typical-only Liberty with a 10% derate and is an estimate.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| size at four lanes | about 82,000 cells (estimate); planned 47,500 from the first synthesis | 44,285 cells, 516,553 um2 with scan flops | synthesis |
| frame time | frame cycles x lanes at most 18,800 | 4,666 x 4 = 18,664 in release 1.2; 4,635 x 4 = 18,540 with the output FIFO ECO | bench run workload (run 145 for the ECO) |
| utilization | 52% rev A, 57% rev B | 26.9% rev A, 28.4% rev B: missed, listed in signoff/pending | runs/area_recovery.rst, runs/floor_demand.rst |
| die area (goal in the limits) | at most 3,890,000 um2 rev A, 3,800,000 um2 rev B, the outlines at the specification's utilization | 4,816,845 um2 rev A, 4,714,669 um2 rev B: missed, listed in signoff/pending | runs 141, 142, doc/floorplan.rst |
| outline | about 3:2; rev B gives up the strip between the 52% and 57% outlines | specification's: rev A core 2,400.6 x 1,600.4 um, rev B 2,400.6 x 1,564.1 um; routed: rev A die 2,683.18 x 1,795.20 um, rev B 2,683.18 x 1,757.12 um (core aspect 1.5, rev B 38.08 um shorter) | doc/floorplan.rst |
| placed setup at ss | within 5% of the period (-0.48 ns) | +1.147 ns (rev A), +0.889 ns (rev B) | runs 141, 142 |
| detailed route | no router violation | 0 after routing and after the three ECO rounds, both revisions | runs 141, 142 |
| setup and hold | at least 0 at ss, tt and ff, both modes, 5% OCV | rev A: setup +0.020 ns, hold +0.044 ns; rev B: setup +0.224 ns, hold +0.072 ns | runs 141, 142 |
| slew and load | kit limits | met at both revisions (worst slew 1.388 ns rev A, 1.231 ns rev B, against 1.5 ns) | runs 141, 142 |
| clock slew | 150 ps at tt | 149.7 ps rev A, 120.8 ps rev B | runs 141, 142 |
| port skew | 0.5 ns at ss | 0.269 ns rev A, 0.218 ns rev B | runs 141, 142 |
| power at the workload | for the grid | 170.5 mW (rev A), 169.2 mW (rev B) | runs 141, 142 |
| static IR drop | within 3% a rail, fed at the west and east met5 edges | 0.71% (12.8 mV) rev A, 0.72% (13.0 mV) rev B | runs 141, 142 |
| whole sign-off, rev A | SIGNOFF PASS | every check met but the die-area goal: `signoff run --release` gives SIGNOFF FAIL, 29 passed, failed: goals | run 141 |
| whole sign-off, rev B | SIGNOFF PASS | every check met but the die-area goal: `signoff run --release` gives SIGNOFF FAIL, 30 passed, failed: goals | run 142 |
| rev B pins | west, east and south exact; north order and offsets | 604 pins, 0 differences | make pin-compare, runs 141 and 142 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | runs/mutants.rst |
| coverage | 90% of lines and branches | 100% of lines and branches | runs/mutants.rst |
| equivalence | routed netlist equal to the RTL | proved (scan enable held low, scan outputs removed) | make equiv-route |
| four-state reset check | no control output unknown after reset | passes on the RTL and the synthesized netlist | make xcheck |
| scan flush | every chain | 16 chains (15 of 690 or 691 flops on core_clk, 125 on cfg_clk) flushed | make scan-flush |
| assertions | each seen to fail once | 14 of 14 fire on a bad input | make assert-bad, tb/README.rst |

## RTL freeze

The RTL is frozen at commit 6fc4398 (the bank-pair tiles): 44,285 cells, of them 10,482 flops, and 516,553 um2 of cells with scan flops. The outlines derived from it are a rev A core of 2672.14 x 1784.32 um and a rev B core of 2672.14 x 1746.24 um, at 26.9% and 28.4% (doc/floorplan.rst). Later RTL changes need a reason from a report, a review row or a failing test.

## Closed and open

Closed: the second revision of the plan in the RTL (bank-pair tiles, one sequencer stream, the parity bank map) with its specification, reference model and conflict test, and the review rows D1 to D4 with their tests; the testbench with the D1 cases, mutants and coverage over their bars, and every RTL assertion seen to fail on a bad input; the floorplan study of the tiles; a flow through floorplan, scan, placement, clock tree, routing, three scripted ECO rounds on the routed database, GDS and hand-off views (`make views`); rev B laid out from rev A's netlist with its chains and from rev A's placement, in rev A's outline less the specification's strip, routed clean, frozen logic proved by sign-off, and every pin in rev A's place; timing, slew, load and clock limits met at both revisions; static IR drop within 1% at both revisions with the plan's edge feed points; the routing floor measured (runs/floor_demand.rst) and three attempts below the outline of release 1.1 (runs/area_recovery.rst), with the arrangement that faces port 0 to the core edges reviewed (rows P1 to P6); CI at full size through detailed routing and the three ECO rounds; release 1.2 from a clean checkout at 27%, with hand-off views of both revisions; the output FIFO ECO of release 1.3 on rev A's routed database and in rev B laid out again from rev A's netlist after it, both routed clean and built from a clean checkout by `make signoff` (run 190), with hand-off views of both.

Open: utilization is about half the specification's (26.9% against 52%), and with it the die-area goals of both revisions (4,816,845 against 3,890,000 um2, and 4,714,669 against 3,800,000 um2). The routing floor puts the end of met1 to met4 between 30% and 34% in rev A and between 28.4% and 31.8% in rev B, and at 52% the channel mouths need twice the tracks that have routed. At 28% both revisions route, but rev B's setup stayed 0.57 to 2.05 ns short on one lane's multiplier after the ECO rounds. The goals stand in signoff/pending with that cause, so neither revision reaches SIGNOFF PASS and the design is not signed off.

Open in the output FIFO ECO (release 1.3, eco/README.rst and runs/eco_fifo.rst): both revisions after the ECO route clean and pass their route gates, scan flush and reset check (run 190); rev A's sign-off passes every check but its goals (run 191), which miss on the die area and on the ECO's bound on nets rerouted (8,036 against 6,000). Rev B, laid out again from rev A's netlist after the ECO, passes every check of its sign-off but the clock slew at tt on one output FIFO leaf (162.74 ps against 150 ps) and its die-area goal (run 193). Both revisions fail the die-area goal, so release 1.3 is not signed off.

Noticed and not changed: rev A's clock slew at tt is 149.7 ps against 150 ps, at the sequencer's `fft_stage` register, and its setup at ss has 0.020 ns in hand, on `bin_ready` into the output FIFO's clock gates. Rev A's clock to `bin_valid` is 7.16 ns at ss (5.94 ns in release 1.1), because the output FIFO's gated clock reaches its registers 5.5 ns after the clock pin; the 4.3 ns output budget holds with 1.435 ns to spare. Rev B's die is 400 um2 larger than in release 1.1, because the specification's strip is 27.2 um narrower than the one it replaces. Release 1.2's frame time at four lanes is 4,666 cycles, 31 above the plan, because the drift pass's credit loop is 17 cycles against 16 FIFO entries; the output FIFO ECO above removes that wait. The placement estimates read up to 0.8 ns (rev A) and 1.7 ns (rev B) more setup slack than sign-off's extraction did on release 1.0's routes (runs/rc_correlation.rst), so the layout stages keep a 0.6 ns margin and the ECO rounds and the route gate time sign-off's parasitics; the fitted RC was not put into the flow. The ECO rounds resize and reroute cells of a crowded lane, and at 28% each reroute cost that lane up to 1 ns (runs/area_recovery.rst). Four RTL assertions hold by construction and only guard later changes (tb/README.rst).

## Release 1.3 (output FIFO ECO on both revisions; not signed off: die area, and rev B's clock slew)

<img src="runs/eco_a_final.png" width="440" alt="rev A after the ECO, final layout"> <img src="runs/eco_b_final.png" width="440" alt="rev B after the ECO, final layout">

Release 1.3 is release 1.2 with a functional ECO: a 17th output FIFO entry and 17 output credits, so that the drift pass issues every cycle with `bin_ready` high (eco/README.rst gives the choice, its estimate and how it is applied, doc/specification.rst the design after it, doc/design_review.rst rows E1 to E8 its review and W5 and W6 the two RTL changes that its layout called for). The RTL, bench and model changes are patches in eco/ on copies, so rtl/, tb/ and the bench's data files stay as locked, and `make signoff-release-1.2` still builds release 1.2 (run 190 rebuilt its rev A byte for byte). Rev A takes the change on its routed database of release 1.2. Rev B is laid out again from rev A's netlist after the ECO, as release 1.2's rev B is from rev A's netlist: rev A's netlist with its scan chains, patched as rev A's database was but as logic alone, proved equal to the patched synthesis, seeded from rev A's placement and laid out by rev B's release flow at release 1.2's rev B outline (eco/README.rst). The pictures are the final layouts of run 190, rev A (left) and rev B (right), drawn by flow/draw.tcl from their eco.def.

The ECO's functional checks pass on the revised patch: lock, design, bench, mutants and coverage on signoff/ftdmx_eco.toml (run 168), with a frame time of 4,635 cycles at four lanes (18,540 frame cycles x lanes against the ECO's bound of 18,540 and the specification's 18,800; release 1.2 had 4,666), all eleven bench runs at two lanes (`make eco-two-lanes`), and the new assertion fires on its bad input (`make eco-assert-bad`). The host's stall allowance in doc/integration.rst is about 45 cycles a frame (14 in release 1.2).

Release 1.3 was built by run 190, `make signoff` from a clean clone of commit 36f372b with build/ a link to an empty folder, on eight threads (figures below are from that build; runs/eco_fifo.rst has the record). The commits after it record the runs, list what they missed, run both sign-offs before `make signoff` fails on either, let rev A's views take the ECO's database as made, and move the routes' wire hold into tools/eco_hold_wires.tcl without changing its commands; a build at a later commit redoes rev A's ECO stages, since their scripts' text changed, and was not run.

| | Rev A after the ECO | Rev B after the ECO |
| --- | --- | --- |
| layout | the edit and three ECO rounds on release 1.2's routed database, routed clean | from the start netlist: routed clean at the route stage and after release 1.2's three ECO rounds |
| route gate (flow's timer, sign-off's parasitics) | pass: 0 violations, 0 of 63,977 nets unrouted, no antenna net, setup +0.106 ns, hold +0.019 ns | pass: 0 violations, 0 of 56,604 nets unrouted, no antenna net, setup +0.405 ns, hold +0.067 ns |
| scan flush, four-state reset check | pass (16 chains, 764 shifts; 400 cycles) | pass (16 chains, 764 shifts; 400 cycles) |
| setup at ss / hold at ff (sign-off) | +0.108 / +0.018 ns | +0.406 / +0.067 ns |
| power at the workload | 171.5 mW | 169.3 mW |
| cells added, nets rerouted | 2,187 (bound 2,500), 8,036 (bound 6,000: missed, listed) | not bounded: rev B is laid out again |
| pins | | 604, 0 differences against rev A after the ECO and against release 1.2's rev B |
| sign-off in `make signoff` | SIGNOFF OPEN, 29 passed, open: goals (run 192) | SIGNOFF FAIL, 28 passed, failed: clocks (slew 162.7 ps at tt on one output FIFO leaf, against 150 ps; now listed), open: goals (run 193) |
| `signoff run --release` | SIGNOFF FAIL, 29 passed, failed: goals (run 191) | SIGNOFF FAIL, 28 passed, failed: clocks, goals, both listed (run 194) |

`signoff run --release signoff/ftdmx_eco.toml` on run 190's rev A (run 191, after `--record` wrote its figures) gives `SIGNOFF FAIL ftdmx_eco (not signed off): 29 passed; failed: goals`: every check passes but the goals, which fail on the die area, on nets rerouted (8,036 against 6,000) and on the pending row of cells added, which the layout now meets and which is removed. Hold at tt and ff has 19 and 18 ps in hand over the SDC's 50 ps of uncertainty, clock slew is 147.1 ps at tt, the worst slew 1.489 ns at ss (limit 1.5), IR drop 0.71%.

Rev B's start netlist is proved equal to the patched synthesis with `scan_en` and `test_mode` held low (`make REV=B equiv-eco-start-b`); with `test_mode` free the proof was not reached (runs/eco_fifo.rst, "Rev A's footprint and rev B from rev A's netlist"). `make equiv-eco-revisions` proves rev B's final netlist equal to rev A's after the ECO (exit 0, run 190). `make eco-views REV=A` and `REV=B` wrote both revisions' hand-off views after the ECO from run 190's layouts, one corner a session (clock to `bin_valid` at ss, tt and ff: 7.52, 4.00 and 2.50 ns rev A, 6.68, 3.53 and 2.22 ns rev B, the first entry of each table; release 1.2 had 7.16, 3.81 and 2.39 ns and 5.77, 3.11 and 1.95 ns).

What is open in release 1.3: both revisions' die-area goals (as in release 1.2), rev A's bound on nets rerouted (8,036 against 6,000), and rev B's clock slew at tt: one leaf of the output FIFO's entry 11 (8 registers over 256 x 133 um) reaches 162.74 ps against 150 ps at 27 of 10,613 clock pins (run 193), not attempted. Each is in signoff/pending with its cause. `make signoff` (run 190, 152 minutes beside the runs named here) ended with exit 2 on rev B's sign-off, whose clock slew was not then listed; the plain sign-off was not run again with the rows listed. Rev B closed its route only in the last call of its third ECO round, at the places where its routing floor has no tracks to spare (runs/eco_fifo.rst).

## Release 1.2

Release 1.2 is the layout of commit 6319728 at 27%, which main's commit 6f27987 rebuilds byte for byte through the clock tree. Its two revisions were built from a clean checkout, with build/ a link to an empty folder, by `make REV=A signoff-revision` and `make REV=B signoff-revision` side by side and then `make pin-compare` (0 differences over 604 pins), which is what `make signoff` runs (39 minutes, runs 141 and 142). Both met every check but the die-area goal and the record figures, which had moved with the outline. `signoff run --only slack,power,placement,routing --record` renewed runs/signoff.csv for both (commit c3a640c), and `signoff run --release` on that build, at that commit, gave `SIGNOFF FAIL ftdmx (not signed off): 29 passed; failed: goals` and `SIGNOFF FAIL ftdmx_b (not signed off): 30 passed; failed: goals`: at a release the pending die-area goals count as failures, and nothing else failed. Release 1.2 therefore goes out with both revisions meeting every limit and check but the die-area goal, and the design is not signed off. `make views REV=A` and `make views REV=B` wrote the hand-off views of both in the same checkout (clock to `bin_valid` at ss, tt and ff: 7.16, 3.81 and 2.39 ns rev A, 5.77, 3.11 and 1.95 ns rev B, the first entry of each table); built files are not committed.

Release 1.1 (commit 91be552, runs 98 and 99) had both revisions at 26% with rev B 65.28 um shorter, every check met but the die-area goal. Release 1.0 (commit af974d4, runs 87 and 88) had rev A at SIGNOFF PASS before the die-area goals entered the limits, and rev B open on setup (-0.210 ns) and slew and load.

## Running

The test command, which CI runs through .ci/run, is

    make ci

It runs the model's tests, checks that the bench's data files match their generator, runs `signoff run signoff/ftdmx.toml --only lock,design,bench,mutants,coverage` and the same on the ECO's configuration signoff/ftdmx_eco.toml (patched RTL and bench, built by `make eco-sources`), the ECO model's tests and the patched bench at two lanes with its bad input (`make eco-two-lanes eco-two-lanes-bad`), makes the ECO's new assertion fire on its bad input (`make eco-assert-bad`) and every RTL assertion fire on its bad input (`make assert-bad`), synthesizes, places, runs `signoff run --early` on the placed DEF, holds the placed design to the floorplan and scan targets (scripts/check_floorplan.py), builds the clock trees, routes, runs the three ECO rounds, holds the routed design to the routing and timing gate (scripts/check_route.py), proves the routed netlist equal to the RTL, and runs the four-state reset check and the scan flush, each of the project's checks also on a bad input that it must reject. It passed in 14.0 minutes on eight threads from a clean clone (empty HOME) at commit 77ec5cf, and in 15.8 minutes at commit c3a640c beside the two release runs of release 1.2. With the ECO's checks added, `.ci/run` passed in 16.1 minutes from a clean clone of commit 5bcc3a2 with an empty HOME, and with the revised ECO patch and `make eco-assert-bad` in 17.7 minutes from a clean clone of commit 558dd83 and in 16.9 minutes from a clean clone of commit 18887d2, and with release 1.3's flow in 21 and 18 minutes from clean clones of commits 36f372b and f8adf09 (each with an empty HOME, beside other runs). The ECO's layout stage runs in `make signoff` alone, since it would take CI well past 30 minutes.

`make signoff` builds release 1.3: rev A of release 1.2 from the RTL to GDS and its output FIFO ECO (`make REV=A eco-layout`, eco/README.rst); then, side by side, rev A's route gate, scan flush and four-state reset check and release 1.2's rev B layout, and rev B's start netlist after the ECO, its proof (`make REV=B equiv-eco-start-b`), its layout (`make REV=B eco-layout`) and the same checks; then the pin comparisons of rev B after the ECO against rev A after the ECO and against release 1.2's rev B, the equivalence of the two revisions' netlists, and the sign-offs of signoff/ftdmx_eco.toml and signoff/ftdmx_b_eco.toml, both of which run before the target fails on either. `make signoff-release-1.2` builds and signs off release 1.2 as before, with its pin comparison (`make pin-compare`), and `make eco-views REV=A` (or `REV=B`) writes the ECO's hand-off views into build/ftdmx/views_eco_A (or views_eco_B). `make views REV=A` (or `REV=B`) writes the hand-off views into build/ftdmx/views_A: GDS, LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist, SPEF of each corner and the SDC of each mode. Single stages are `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make eco1`, `make eco2`, `make eco`, `make route-report`, `make gds`, `make early`, `make check-floorplan`, `make routability` and `make pictures`, each with `REV=A` or `REV=B`.

The project needs the installed sign-off command `signoff` and the tools named in tools/README.rst, which also says which tool runs each step. The PDK is sky130A under $PDK_ROOT. build/ is a link to a folder outside the checkout and is never committed.
