# ftdmx

ftdmx is the Fourier-transform ion-mobility demultiplexer of the acquisition ASIC, a sky130hd block clocked at 104 MHz. Over each frame it sums the histogrammer's counts for 16 mass channels and 256 chirp steps over several sweeps, transforms every channel with a 256-point FFT on four butterfly lanes, and turns each spectrum into 128 drift bins by squaring and interpolation. The bins leave on a 128-bit stream, an AXI4-Lite slave at half the clock loads the tables, and a 128-bit raw-capture bus passes through in two cycles. Eleven SRAM macros hold the frame (eight banks) and the tables. The datapath is four bank-pair tiles, each a lane, a post slice, an accumulator slice and its own two banks, driven by one sequencer; the design is flat. Rev A is the full outline; rev B is the same netlist re-fitted into the chip's shorter slot, with every pin in rev A's place.

<img src="runs/eco_b_final.png" width="360" alt="rev B after the ECO of release 1.4, final layout">

Rev B's final layout in release 1.4 (run 225: rev A's netlist after the output FIFO ECO with the waiting-start repair, laid out again at rev B's outline; drawn by flow/draw.tcl, met1 to met3, power grid left out): the eight banks turned in four columns of two, the tables in the middle column, each tile's logic between its banks, the sequencer over the table column between the lower tables and twiddle copy 1. The specification is in doc/ (specification.rst, interface.rst, floorplan.rst, integration.rst, design_review.rst), the run records in runs/, earlier releases in doc/releases.rst.

## Targets and results

Release 1.4's figures: rev A from runs 223 (layout and project checks) and 224 (its sign-off inside `make signoff`), the last rev A layout that sign-off judged whole; rev B from runs 225 (layout and project checks), 228 (`signoff run --record`) and 229 (`--release`); the pin comparisons and the proof of the two netlists from run 236; all in one build on eight threads, rev B at commit e2e23db (later commits change rev A's stages and records alone); the function rows from run 212. Rev A is not closed (below). Every figure of a path through an SRAM rests on the macros' typical-only Liberty with a 10% derate and is an estimate.

| Target | Specification | Rev A after the ECO | Rev B after the ECO | Source |
| --- | --- | --- | --- | --- |
| size at four lanes | about 82,000 cells (estimate); 47,500 planned from the first synthesis | 44,777 cells from the synthesis of the patched RTL (44,285 in release 1.2) | the same netlist | sign-off size |
| frame time | frame cycles x lanes at most 18,800; the ECO's own bound 18,540 | 4,635 x 4 = 18,540 | 4,635 x 4 = 18,540 | bench workload run |
| a frame start that waits for the banks | the frame taken whole and late, with the strobes and the held beats of the wait (integration notes) | whole at four and two lanes (release 1.3.1: the frame lost, STROBE_TIME and the block disarmed) | the same RTL | bench run `start_wait` (fails on release 1.3.1's RTL), run 212 |
| utilization | 52% rev A, 57% rev B | 26.9%: missed, listed in signoff/pending | 28.4%: missed, listed | doc/floorplan.rst, runs/area_recovery.rst |
| die area (goal) | at most 3,890,000 um2 rev A, 3,800,000 um2 rev B | 4,816,845 um2: missed, listed | 4,714,669 um2: missed, listed | sign-off goals |
| detailed route | no router violation, no antenna violation | 0 and 0 after the edit, three rounds and the finish on release 1.2's database | 0 and 0 after the route, three rounds and the finish | route gates, sign-off routing and antenna |
| setup, worst over modes and corners | at least 0, 5% OCV | +0.170 ns (run 224) | +0.468 ns | sign-off slack |
| hold, worst over modes and corners | at least 0 | +0.001 ns (run 224) | +0.072 ns | sign-off slack |
| SRAM address and mask pins | at most 0.5 ns, every mode and corner | within 0.5 ns (sign-off electrical, run 224) | within 0.5 ns (sign-off electrical); worst 0.376 ns at ss, at `g_tile[2].u_tile.g_bank[0].u_bank.u_sram/addr0[0]` | sign-off electrical; worst by the flow's timer on sign-off's ss parasitics |
| slew, load, fanout, clock-pin slew, port skew | kit limits, 150 ps at tt on register clock pins, 0.5 ns | rev A: clock-pin slew failed (run 224), the rest pass | pass | sign-off electrical and clocks |
| power at the workload, static IR drop | for the grid; 3% a rail | 171.55 mW; pass (run 224) | 169.73 mW; pass | sign-off power and ir |
| ECO footprint | cells added at most 2,500, nets rerouted at most 6,000 | 3,031 cells, 9,974 nets (run 224): both missed, listed | not bounded: rev B is laid out again | sign-off goals |
| rev B pins | west, east and south exact; north in order and at rev A's offsets |  | 604 pins, 0 differences against rev A after the ECO and against release 1.2's rev B | `make eco-pin-compare`, run 236 |
| equivalence | netlists equal to the RTL | sign-off: equal to the patched synthesis and the patched RTL with scan and test mode off | the same; start netlist equal to the patched synthesis; equal to rev A's netlist (`make equiv-eco-revisions`, run 236) | sign-off equiv and rtl |
| four-state reset check, scan flush | no control output unknown after reset; every chain | pass; 16 chains flushed | pass; 16 chains flushed | `make REV=A eco-layout-checks`, `make REV=B eco-layout-checks` |
| mutants, coverage | 85% of mutants and 70% in control logic caught; 90% of lines and branches | 27 of 30 (90%); coverage passes | the same bench and RTL | sign-off mutants and coverage |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDCs and notes | not written for release 1.4 | written (run 237); the SDC check passes (OpenSTA 3.8 ps above the flow's timer at tt, reported) | `make eco-views` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 29 passed; failed: clocks (3 pins of the sequencer's leaf at 154.94 ps at tt, against 150) and goals (run 224) | SIGNOFF OPEN, 29 passed, open: goals (die area, listed) | runs 224 and 228 |
| `signoff run --release` | SIGNOFF PASS | not run on a rev A layout that passes | SIGNOFF FAIL, 30 passed; failed: goals alone (die area, listed) | run 229 |

## Release 1.4

Release 1.4 repairs two faults of release 1.3.1 in the same ECO as the output FIFO change (doc/design_review.rst, rows W8 to W10; runs/eco_repairs.rst):

- A frame start that waits for the banks now keeps the strobes and the held beats of its wait (eco/rtl.patch, doc/interface.rst "Frame start and strobes"). Release 1.3.1 lost the frame and disarmed the block. The bench run `start_wait` checks it at four and two lanes and fails on release 1.3.1's RTL.
- The SRAM address and mask pins are held to 0.5 ns in the layouts after the ECO and in their sign-off, through copies of the SRAM Liberty that carry 0.5 ns on those pins. Release 1.3.1 held them to the design's 1.5 ns only (1.489 ns in rev A, 1.391 ns in rev B at ss). Release 1.2's layouts keep the 1.5 ns.

Its first layouts did not route clean (runs 209 and 210): the sequencer's placement region keeps out every cell that is not its member, and the patch's copied gates and repair buffers belonged to none. The patch now names each copied gate into its unit, the edit and rev B's floorplan place the sequencer's gates in its region, and repair buffers that lie in it join it (`REGION_JOIN`). Rev B, with a finish of its own on the routed database that repairs antennas and reroutes a net that a round had led far round the macros, routes clean, passes its layout checks and the pin comparisons, and signs off but for its listed die-area goal (runs 219 to 229).

Rev A is not closed. Its layouts route clean and pass their route gate, scan flush and reset check (runs 218, 223 and 226), with the SRAM pins within 0.5 ns and setup met (runs 222 and 224), but none has yet passed sign-off on all but the listed rows:
- run 223: sign-off fails clocks, 3 pins of the sequencer's clock leaf at 154.94 ps at tt against 150 ps (run 224). Rev A's rounds now split such leaves, as rev B's do.
- run 226, with the leaves split: hold misses at tt alone, -0.031 ns at two scan and data inputs of the new entry 15, since the rounds time ss and ff (run 230). The last round now times tt too.
- run 231: its hold repair at the rounds' -0.001 ns left one end at -0.001 ns, and the route gate fails on it. Aiming at 5 ps or 0 ns, the repair padded 500 and 433 ends for one that missed (runs 232 and 233), and run 233's route was still at 9 violations when this was written.
The next step is a targeted delay cell on the few ends that miss after the last round, in place of the round's hold repair at 0 ns.

## Closed and open

Closed: the RTL of the bank-pair tiles (frozen at commit 6fc4398) with its specification, model, bench, mutants, coverage and review rows; the flow from synthesis to GDS and views, with scan, ECO rounds on sign-off's parasitics and the project's own gates; release 1.2 of both revisions and release 1.3.1 (doc/releases.rst, rebuilt at commit 9be3703); release 1.4's RTL repair with its bench run; rev B of release 1.4, routed clean, its checks, pin comparisons and views, signed off but for its listed die-area goal; the proof of the two revisions' netlists.

Open: rev A of release 1.4 (above), whose sign-off has not passed on its clock-pin slew and then its hold at tt, so its `--release` run and views were not made. Each of the following stays in signoff/pending with its cause: utilization at about half the specification's (26.9% against 52%, 28.4% against 57%) and with it both die-area goals, since the routing floor ends four layers between 30% and 34% in rev A (runs/floor_demand.rst); rev A's ECO bounds on cells added and nets rerouted (3,031 against 2,500 and 9,974 against 6,000 in run 224). So the design is not signed off.

Not run or resting on estimates: with `test_mode` free, the proof of rev B's start netlist against the patched synthesis and RTL was not reached, so test-mode capture of the patched logic is not checked against the RTL; every figure through an SRAM rests on the macros' typical-only Liberty with a 10% derate, and the SRAM pins' 0.5 ns is still 12 times the 0.04 ns to which their tables are characterized; sign-off's RTL comparison rests part of its compare points on random cycles. `make signoff` was not run from a clean clone for release 1.4: the layouts and sign-offs above come from one build in which the stages ran as the commits landed, each stage run again when its inputs' content changed (runs/eco_repairs.rst).

Noticed and not changed: at tt the flow's timer reads rev B's east output budgets 0.15 ns tighter than OpenSTA and sign-off, which the views' SDC check reports without judging (runs/clock_slew.rst). flow/eco.tcl reads the SDC before the parasitics, so its rounds see port paths about 0.1 ns worse than sign-off. The ECO's copied sources and rev A's ECO stages are made by file times as well as by content. Four RTL assertions hold by construction and only guard later changes (tb/README.rst).

## Building and testing

The test command, which CI runs through .ci/run, is

    make ci

It runs the model's tests, checks the bench's data files against their generator, runs `signoff run --only lock,design,bench,mutants,coverage` on signoff/ftdmx.toml and on the ECO's signoff/ftdmx_eco.toml, the ECO's model tests, two-lane bench and bad inputs, makes every RTL assertion fire on its bad input, synthesizes, places, runs `signoff run --early`, holds the placed design to the floorplan and scan targets, builds the clock trees, routes, runs the three ECO rounds, holds the routed design to the routing and timing gate, proves the routed netlist equal to the RTL, and runs the four-state reset check and the scan flush; each of the project's checks also runs on a bad input that it must reject. `.ci/run` passed from a clean clone of commit 5182482 with an empty HOME in 22.5 minutes on eight threads, beside layout runs (run 239), and from commit 95ea92a in 20.8 minutes; the commits after 5182482 change documents alone. Earlier CI runs are in doc/releases.rst. The ECO's layouts run in `make signoff` alone, since they would take CI well past 30 minutes.

`make signoff` builds release 1.4 from the RTL: release 1.2's rev A to GDS and the ECO on it (`make REV=A eco-layout`); then, side by side, rev A's route gate, scan flush and four-state reset check with release 1.2's rev B layout, and rev B's start netlist, its proof (`make REV=B equiv-eco-start-b`), its layout (`make REV=B eco-layout`, seeded from rev A's edit) and the same checks; then the pin comparisons of rev B against rev A after the ECO and against release 1.2's rev B, the equivalence of the two revisions' netlists, and both sign-offs, each of which runs before the target fails on either. Release 1.3.1 is built the same way at commit 9be3703. `make eco-views REV=A` (or `REV=B`) writes the views of the layout after the ECO, `make signoff-release-1.2` builds and signs off release 1.2, and `make views REV=A` (or `REV=B`) writes its views. Single stages are `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make eco1`, `make eco2`, `make eco`, `make route-report`, `make gds`, `make early`, `make check-floorplan`, `make routability` and `make pictures`, each with `REV=A` or `REV=B`.

The project needs the installed sign-off command `signoff` and the tools named in tools/README.rst, which also says which tool runs each step. The PDK is sky130A under $PDK_ROOT. build/ is a link to a folder outside the checkout and is never committed.
