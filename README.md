# ftdmx

ftdmx is the Fourier-transform ion-mobility demultiplexer of the acquisition ASIC, a sky130hd block clocked at 104 MHz. Over each frame it sums the histogrammer's counts for 16 mass channels and 256 chirp steps over several sweeps, transforms every channel with a 256-point FFT on four butterfly lanes, and turns each spectrum into 128 drift bins by squaring and interpolation. The bins leave on a 128-bit stream, an AXI4-Lite slave at half the clock loads the tables, and a 128-bit raw-capture bus passes through in two cycles. Eleven SRAM macros hold the frame (eight banks) and the tables. The datapath is four bank-pair tiles, each a lane, a post slice, an accumulator slice and its own two banks, driven by one sequencer. The design is flat, one level, so the sign-off timing is the flat timing.

<img src="runs/tiles_a_final.png" width="440" alt="rev A, final layout"> <img src="runs/tiles_b_final.png" width="440" alt="rev B, final layout">

The pictures are the final layouts of rev A (left) and rev B (right) of release 1.1, drawn by flow/draw.tcl from the DEFs of runs 98 and 99 (met1 to met3 shown, the power grid left out): banks turned in four columns of two, the tables in the middle column, and each tile's logic in the passage between its banks and in the channels beside them. The specification is in doc/ (specification.rst, interface.rst, floorplan.rst, integration.rst, design_review.rst), the run records in runs/.

## Targets and results

The figures come from the whole sign-off runs 98 (rev A) and 99 (rev B), which `make REV=A signoff-revision`, `make REV=B signoff-revision` and `make pin-compare` made from a clean checkout of commit 91be552 (runs/signoff_revb.rst). Rev A's final DEF equals that of run 97 in the working build. Every figure of a path through an SRAM rests on the macros' typical-only Liberty with a 10% derate and is an estimate.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| size at four lanes | about 82,000 cells (estimate); planned 47,500 from the first synthesis | 44,285 cells, 516,553 um2 with scan flops | synthesis |
| frame time | frame cycles x lanes at most 18,800 | 4,666 x 4 = 18,664 | bench run workload |
| utilization | 52% rev A, 57% rev B | 25.9% rev A, 28.4% rev B: missed, listed in signoff/pending | runs/tiles_study.rst |
| die area (goal in the limits) | at most 3,890,000 um2 rev A, 3,800,000 um2 rev B, the outlines at the specification's utilization | 4,890,778 um2 rev A, 4,714,269 um2 rev B: missed, listed in signoff/pending | runs 98, 99, doc/floorplan.rst |
| outline | about 3:2 | specification's: rev A core 2,400.6 x 1,600.4 um, rev B 2,400.6 x 1,564.1 um; routed: rev A die 2703.88 x 1808.80 um, rev B 2703.88 x 1743.52 um (core aspect 1.5) | doc/floorplan.rst |
| placed setup at ss | within 5% of the period (-0.48 ns) | +0.884 ns (rev A), +0.850 ns (rev B) | runs 98, 99 |
| detailed route | no router violation | 0 after routing and after the three ECO rounds, both revisions | runs 98, 99 |
| setup and hold | at least 0 at ss, tt and ff, both modes, 5% OCV | rev A: setup +0.488 ns, hold +0.060 ns; rev B: setup +0.474 ns, hold +0.068 ns | runs 98, 99 |
| slew and load | kit limits | met at both revisions (worst slew 1.301 ns rev A, 1.411 ns rev B, against 1.5 ns) | runs 98, 99 |
| clock slew | 150 ps at tt | 140.6 ps rev A, 147.2 ps rev B | runs 98, 99 |
| power at the workload | for the grid | 168.4 mW (rev A), 168.8 mW (rev B) | runs 98, 99 |
| static IR drop | within 3% a rail, fed at the west and east met5 edges | 0.70% (12.6 mV) rev A, 0.72% (13.0 mV) rev B | runs 98, 99 |
| whole sign-off, rev A | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass; only the die-area goal open | run 98 |
| whole sign-off, rev B | SIGNOFF PASS | every check met but the die-area goal: 30 checks pass in the release run at commit e3db4ee, after its setup and electrical rows left signoff/pending | run 99, runs/signoff_revb.rst |
| rev B pins | west, east and south exact; north order and offsets | 604 pins, 0 differences | make pin-compare, runs 98 and 99 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | runs/mutants.rst |
| coverage | 90% of lines and branches | 100% of lines and branches | runs/mutants.rst |
| equivalence | routed netlist equal to the RTL | proved (scan enable held low, scan outputs removed) | make equiv-route |
| four-state reset check | no control output unknown after reset | passes on the RTL and the synthesized netlist | make xcheck |
| scan flush | every chain | 16 chains (15 of 690 or 691 flops on core_clk, 125 on cfg_clk) flushed | make scan-flush |
| assertions | each seen to fail once | 14 of 14 fire on a bad input | make assert-bad, tb/README.rst |

## RTL freeze

The RTL is frozen at commit 6fc4398 (the bank-pair tiles): 44,285 cells, of them 10,482 flops, and 516,553 um2 of cells with scan flops. The outlines derived from it are a rev A core of 2692.84 x 1797.92 um and a rev B core of 2692.84 x 1732.64 um, at 26% and 28.5% (doc/floorplan.rst). Later RTL changes need a reason from a report, a review row or a failing test.

## Closed and open

Closed: the second revision of the plan in the RTL (bank-pair tiles, one sequencer stream, the parity bank map) with its specification, reference model and conflict test, and the review rows D1 to D4 with their tests; the testbench with the D1 cases, mutants and coverage over their bars, and every RTL assertion seen to fail on a bad input; the floorplan study of the tiles; a flow through floorplan, scan, placement, clock tree, routing, three scripted ECO rounds on the routed database, GDS and hand-off views (`make views`); rev B laid out from rev A's netlist with its chains and from rev A's placement, routed clean, frozen logic proved by sign-off, and every pin in rev A's place; timing, slew, load and clock limits met at both revisions; static IR drop within 1% at both revisions with the plan's edge feed points; CI at full size through detailed routing and the three ECO rounds; release 1.1 from a clean checkout, with hand-off views of both revisions.

Open: utilization is half the specification's (26% against 52%), because at 52% the macros cover 74% of the core and met1 to met4 cannot carry what passes between them, and with it the die-area goals of both revisions (4,890,778 against 3,890,000 um2, and 4,714,269 against 3,800,000 um2). They stand in signoff/pending with that cause (runs/tiles_study.rst), so neither revision reaches SIGNOFF PASS and the design is not signed off.

Noticed and not changed: the frame time at four lanes is 4,666 cycles, 31 above the plan, because the drift pass's credit loop is 17 cycles against 16 FIFO entries (doc/integration.rst gives the host's stall allowance that follows); a 17th entry would change the frozen RTL. The placement estimates read up to 0.8 ns (rev A) and 1.7 ns (rev B) more setup slack than sign-off's extraction did on release 1.0's routes (runs/rc_correlation.rst), so the layout stages keep a 0.6 ns margin and the ECO rounds and the route gate time sign-off's parasitics; the fitted RC was not put into the flow. Clock slew at rev B's output FIFO leaves is 2.8 ps under its limit. Four RTL assertions hold by construction and only guard later changes (tb/README.rst).

## Release 1.1

Release 1.1 is the layout of commit 91be552. Its two revisions were built from a clean checkout, with build/ a link to an empty folder, by `make REV=A signoff-revision` and `make REV=B signoff-revision` side by side and then `make pin-compare`, which is what `make signoff` runs (58 minutes, runs 98 and 99). Rev B's pending rows for setup and the electrical limits had nothing left under them there and were removed, and rev B's recorded figures were written again (commit e3db4ee). `signoff run --release` on that build, at commit e3db4ee, gave `SIGNOFF FAIL ftdmx (not signed off): 29 passed; failed: goals` and `SIGNOFF FAIL ftdmx_b (not signed off): 30 passed; failed: goals`: at a release the pending die-area goals count as failures, and nothing else failed. Release 1.1 therefore goes out with both revisions meeting every limit and check but the die-area goal, and the design is not signed off. `make views REV=A` and `make views REV=B` wrote the hand-off views of both in the same checkout (clock to `bin_valid` at ss, tt and ff: 5.94, 3.16 and 2.02 ns rev A, 5.78, 3.13 and 1.99 ns rev B); built files are not committed. Later commits change documents only.

Release 1.0 (commit af974d4, runs 87 and 88) had rev A at SIGNOFF PASS before the die-area goals entered the limits, and rev B open on setup (-0.210 ns) and slew and load.

## Running

The test command, which CI runs through .ci/run, is

    make ci

It runs the model's tests, checks that the bench's data files match their generator, runs `signoff run signoff/ftdmx.toml --only lock,design,bench,mutants,coverage`, makes every RTL assertion fire on its bad input (`make assert-bad`), synthesizes, places, runs `signoff run --early` on the placed DEF, holds the placed design to the floorplan and scan targets (scripts/check_floorplan.py), builds the clock trees, routes, runs the three ECO rounds, holds the routed design to the routing and timing gate (scripts/check_route.py), proves the routed netlist equal to the RTL, and runs the four-state reset check and the scan flush, each of the project's checks also on a bad input that it must reject. It passed in 16.9 minutes on eight threads from a clean clone (empty HOME) at commit 91be552, beside the two sign-off runs of release 1.1 on eight threads each; later commits change documents, pictures, runs/signoff.csv and signoff/pending only.

`make signoff` builds both revisions from the RTL to GDS, the three ECO rounds included, runs the project's checks and the whole sign-off of each, and compares rev B's pins with rev A's (`make pin-compare`). `make views REV=A` (or `REV=B`) writes the hand-off views into build/ftdmx/views_A: GDS, LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist, SPEF of each corner and the SDC of each mode. Single stages are `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make eco1`, `make eco2`, `make eco`, `make route-report`, `make gds`, `make early`, `make check-floorplan`, `make routability` and `make pictures`, each with `REV=A` or `REV=B`.

The project needs the installed sign-off command `signoff` and the tools named in tools/README.rst, which also says which tool runs each step. The PDK is sky130A under $PDK_ROOT. build/ is a link to a folder outside the checkout and is never committed.
