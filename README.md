# ftdmx

ftdmx is the Fourier-transform ion-mobility demultiplexer of the acquisition ASIC, a sky130hd block clocked at 104 MHz. Over each frame it sums the histogrammer's counts for 16 mass channels and 256 chirp steps over several sweeps, transforms every channel with a 256-point FFT on four butterfly lanes, and turns each spectrum into 128 drift bins by squaring and interpolation. The bins leave on a 128-bit stream, an AXI4-Lite slave at half the clock loads the tables, and a 128-bit raw-capture bus passes through in two cycles. Eleven SRAM macros hold the frame (eight banks) and the tables. The datapath is four bank-pair tiles, each a lane, a post slice, an accumulator slice and its own two banks, driven by one sequencer; the design is flat. Rev A is the full outline; rev B is the same netlist re-fitted into the chip's shorter slot, with every pin in rev A's place.

<img src="runs/eco_a_final.png" width="360" alt="rev A after the output FIFO ECO, final layout">

Rev A's final layout in release 1.3.1 (run 197, byte for byte run 190's: the output FIFO ECO on run 141's layout of release 1.2; drawn by flow/draw.tcl, met1 to met3, power grid left out): the eight banks turned in four columns of two, the tables in the middle column, each tile's logic between its banks. The specification is in doc/ (specification.rst, interface.rst, floorplan.rst, integration.rst, design_review.rst), the run records in runs/, earlier releases in doc/releases.rst.

## Targets and results

Release 1.3.1's figures, from runs 197 (`make signoff` and the project's own checks), 198 and 199 (its sign-offs of rev A and rev B) and 200 and 201 (`--release`), all on the build of commit 9be3703; the views' figures from `make eco-views` in that build. Every figure of a path through an SRAM rests on the macros' typical-only Liberty with a 10% derate and is an estimate.

| Target | Specification | Rev A after the ECO | Rev B after the ECO | Source |
| --- | --- | --- | --- | --- |
| size at four lanes | about 82,000 cells (estimate); 47,500 planned from the first synthesis | 45,079 cells from the synthesis of the patched RTL (44,285 in release 1.2); 44,892 logic cells and 10,613 registers in the layout | the same netlist | sign-off size, runs 198 and 199 |
| frame time | frame cycles x lanes at most 18,800; the ECO's own bound 18,540 | 4,635 x 4 = 18,540 (release 1.2: 4,666 x 4) | 4,635 x 4 = 18,540 | bench workload run, runs 198 and 199 |
| utilization | 52% rev A, 57% rev B | 26.9%: missed, listed in signoff/pending | 28.4%: missed, listed | doc/floorplan.rst, runs/area_recovery.rst |
| die area (goal) | at most 3,890,000 um2 rev A, 3,800,000 um2 rev B | 4,816,845 um2 (2,683.18 x 1,795.20 um): missed, listed | 4,714,669 um2 (2,683.18 x 1,757.12 um): missed, listed | runs 198 and 199 |
| detailed route | no router violation | 0 after the ECO's edit and three rounds on release 1.2's database | 0 after the route and three ECO rounds, the third closing in its first router call | run 197, route gates |
| setup at ss / tt / ff, functional mode | at least 0, both modes, 5% OCV | +0.108 / +2.267 / +3.219 ns | +0.402 / +2.698 / +3.548 ns | runs 198 and 199 |
| hold at ss / tt / ff | at least 0, both modes | +0.107 / +0.019 / +0.018 ns | +0.277 / +0.130 / +0.068 ns | runs 198 and 199 |
| slew, load and fanout | kit limits | met; worst slew 1.489 ns at ss against 1.5 ns, at an SRAM address pin | met; worst slew 1.391 ns at ss | runs 198 and 199 |
| clock-pin slew | at most 150 ps at tt | 147.11 ps at `u_seq.fft_stage[0]`, 2.89 ps in hand | 137.07 ps at `u_out.g_entry[5].data[120]`, 12.93 ps in hand (release 1.3: 162.74 ps) | runs 198 and 199, runs/clock_slew.rst |
| port skew at ss | at most 0.5 ns | 0.299 ns | 0.299 ns | runs 198 and 199 |
| power at the workload | for the grid | 171.46 mW | 169.35 mW | runs 198 and 199 |
| static IR drop | within 3% a rail, fed at the west and east met5 edges | 0.71% (12.84 mV) | 0.72% (12.98 mV) | runs 198 and 199 |
| ECO footprint | cells added at most 2,500, nets rerouted at most 6,000 | 2,187 cells; 8,036 nets: missed, listed | not bounded: rev B is laid out again | run 198 |
| rev B pins | west, east and south exact; north in order and at rev A's offsets |  | 604 pins, 0 differences against rev A after the ECO and against release 1.2's rev B | `make eco-pin-compare`, run 197 |
| equivalence | netlists equal to the RTL | sign-off: equal to the patched synthesis and the patched RTL with scan and test mode off (920 of 32,781 RTL compare points on random cycles) | the same; start netlist equal to the patched synthesis (`make REV=B equiv-eco-start-b`); equal to rev A's netlist (`make equiv-eco-revisions`) | runs 197 to 199 |
| four-state reset check, scan flush | no control output unknown after reset; every chain | pass; 16 chains flushed | pass; 16 chains flushed | run 197 |
| mutants, coverage | 85% of mutants and 70% in control logic caught; 90% of lines and branches | 90% (27 of 30) and 100% (20 of 20); 100% of lines and branches | the same bench and RTL | runs 198 and 199 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDCs and notes | written; each SDC read alone: the flow's timer equal to the writing session at every corner, OpenSTA within 5 ps at ss and ff (under 1 ps at tt, reported) | written; the same check passes; at tt OpenSTA reads 43 ps more setup than the flow's timer (reported, not judged) | `make eco-views` in run 197's build, sdc_check.txt |
| sign-off in `make signoff` | SIGNOFF PASS | SIGNOFF OPEN, 29 passed, open: goals (die area, nets rerouted) | SIGNOFF OPEN, 29 passed, open: goals (die area) | runs 198 and 199 |
| `signoff run --release` | SIGNOFF PASS | SIGNOFF FAIL, failed: goals alone | SIGNOFF FAIL, failed: goals alone | runs 200 and 201 |

## Release 1.3.1

Release 1.3.1 is release 1.2 (the frozen netlist of commit 6fc4398, laid out at 27%) with the output FIFO ECO of eco/README.rst (a 17th FIFO entry and 17 output credits): on rev A's routed database, and in rev B laid out again from rev A's netlist after it. It differs from release 1.3 in rev B's clock slew, fixed in rev B's ECO rounds (runs/clock_slew.rst), and in the hand-off views' SDCs and notes. Its figures come from run 197: `make signoff` from a clean clone of commit 9be3703, with build/ a link to an empty folder, on eight threads, which ended with exit 0 after 149 minutes.

Neither revision is signed off. Both sign-offs in `make signoff` end SIGNOFF OPEN with 29 checks passed, open on listed rows only: the die-area goals of both revisions and rev A's ECO bound on nets rerouted (runs 198 and 199). `signoff run --release` gives SIGNOFF FAIL on the goals alone for both (runs 200 and 201). Rev B's clock slew, which failed release 1.3's sign-off (162.74 ps at tt against 150 ps, run 193), is 137.07 ps.

## Closed and open

Closed: the RTL of the bank-pair tiles (frozen at commit 6fc4398) with its specification, model, bench, mutants, coverage and review rows; the flow from synthesis to GDS and views, with scan, three ECO rounds on sign-off's parasitics and the project's own gates; release 1.2 of both revisions (doc/releases.rst); the output FIFO ECO on rev A's routed database and in rev B laid out again from rev A's netlist after it (eco/README.rst), both routed clean, with their pins, equivalence, scan flush and reset checks passing; rev B's clock slew, at its cause (runs/clock_slew.rst, review row W7); the hand-off views of both revisions after the ECO with notes and SDCs that read alone; this release built from a clean checkout by `make signoff` (run 197).

Open, each in signoff/pending with its cause and the attempts that missed: utilization at about half the specification's (26.9% against 52%, 28.4% against 57%) and with it both die-area goals, since the routing floor ends four layers between 30% and 34% in rev A (runs/floor_demand.rst); rev A's ECO bound on nets rerouted (8,036 against 6,000), since the router moves neighbours' wires to make way for the edit. So the design is not signed off.

Not run or resting on estimates: with `test_mode` free, the proof of rev B's start netlist against the patched synthesis and RTL ended undecided, so test-mode capture of the patched logic is not checked against the RTL; every figure through an SRAM rests on the macros' typical-only Liberty with a 10% derate; sign-off's RTL comparison rests 920 of 32,781 points on random cycles. `make signoff-release-1.2` was not run on its own; run 197 rebuilt release 1.2's two layouts inside `make signoff`, both final DEFs byte for byte equal to run 190's.

Noticed and not changed: rev A's clock slew has 2.89 ps in hand, at the sequencer's `fft_stage` register, in release 1.2's tree, which its ECO keeps. Rev A's setup at ss has 0.108 ns in hand. flow/eco.tcl, as released, reads the SDC before the parasitics, so its rounds see port paths about 0.1 ns worse than sign-off. At tt the flow's timer reads rev B's east output budgets 0.15 ns tighter than OpenSTA and sign-off (43 ps of worst setup): the views' SDC check first failed on it, and now reports OpenSTA at tt without judging it, which stays listed here as a miss of that comparison (runs/clock_slew.rst). The ECO's copied sources and rev A's ECO stages are made by file times, so `make eco-views` in a second clone on the same build redid rev A's ECO stages (with the same result, eco.def compared). Four RTL assertions hold by construction and only guard later changes (tb/README.rst).

## Building and testing

The test command, which CI runs through .ci/run, is

    make ci

It runs the model's tests, checks the bench's data files against their generator, runs `signoff run --only lock,design,bench,mutants,coverage` on signoff/ftdmx.toml and on the ECO's signoff/ftdmx_eco.toml, the ECO's model tests, two-lane bench and bad inputs, makes every RTL assertion fire on its bad input, synthesizes, places, runs `signoff run --early`, holds the placed design to the floorplan and scan targets, builds the clock trees, routes, runs the three ECO rounds, holds the routed design to the routing and timing gate, proves the routed netlist equal to the RTL, and runs the four-state reset check and the scan flush; each of the project's checks also runs on a bad input that it must reject. `.ci/run` passed from a clean clone of commit 9be3703 with an empty HOME in 22.2 minutes on eight threads, beside run 197, and from a clean clone of commit 245f0df (the commits after it change documents alone) in 16.7 minutes; earlier CI runs are in doc/releases.rst. The ECO's layouts run in `make signoff` alone, since they would take CI well past 30 minutes.

`make signoff` builds release 1.3.1 from the RTL: release 1.2's rev A to GDS and its output FIFO ECO (`make REV=A eco-layout`); then, side by side, rev A's route gate, scan flush and four-state reset check with release 1.2's rev B layout, and rev B's start netlist, its proof (`make REV=B equiv-eco-start-b`), its layout (`make REV=B eco-layout`) and the same checks; then the pin comparisons of rev B against rev A after the ECO and against release 1.2's rev B, the equivalence of the two revisions' netlists, and both sign-offs, each of which runs before the target fails on either. `make eco-views REV=A` (or `REV=B`) writes that revision's hand-off views into build/ftdmx/views_eco_A (or views_eco_B): GDS, LEF, Liberty and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist, each mode's SDC at each corner written by the timer with the port budgets resolved and read back alone (sdc_check.txt), and the notes doc/views_eco_a.rst (or views_eco_b.rst) as README.rst. `make signoff-release-1.2` builds and signs off release 1.2, and `make views REV=A` (or `REV=B`) writes its views. Single stages are `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make eco1`, `make eco2`, `make eco`, `make route-report`, `make gds`, `make early`, `make check-floorplan`, `make routability` and `make pictures`, each with `REV=A` or `REV=B`.

The project needs the installed sign-off command `signoff` and the tools named in tools/README.rst, which also says which tool runs each step. The PDK is sky130A under $PDK_ROOT. build/ is a link to a folder outside the checkout and is never committed.
