# ftdmx

ftdmx is the Fourier-transform ion-mobility demultiplexer of the acquisition ASIC, a sky130hd block clocked at 104 MHz. Over each frame it sums the histogrammer's counts for 16 mass channels and 256 chirp steps over several sweeps, transforms every channel with a 256-point FFT on four butterfly lanes, and turns each spectrum into 128 drift bins by squaring and interpolation. The bins leave on a 128-bit stream, an AXI4-Lite slave at half the clock loads the tables, and a 128-bit raw-capture bus passes through in two cycles. Eleven SRAM macros hold the frame (eight banks) and the tables. The datapath is four bank-pair tiles, each a lane, a post slice, an accumulator slice and its own two banks, driven by one sequencer; the design is flat. Rev A is the full outline; rev B is the same netlist re-fitted into the chip's shorter slot, with every pin in rev A's place.

<img src="runs/eco_b_final.png" width="360" alt="rev B after the ECO of release 1.4, final layout">

Rev B's final layout in release 1.4 (run 225: rev A's netlist after the output FIFO ECO with the waiting-start repair, laid out again at rev B's outline; drawn by flow/draw.tcl, met1 to met3, power grid left out): the eight banks turned in four columns of two, the tables in the middle column, each tile's logic between its banks, the sequencer over the table column between the lower tables and twiddle copy 1. The specification is in doc/ (specification.rst, interface.rst, floorplan.rst, integration.rst, design_review.rst), the run records in runs/, earlier releases in doc/releases.rst.

## Targets and results

Release 1.4's figures: rev A from runs 233 (layout and project checks) and 234 (`signoff run --record` in a copy of the build), its last layout; rev B from runs 225 (layout and project checks), 228 (`signoff run --record`) and 229 (`--release`); the pin comparisons and the proof of the two netlists from run 236; all on eight threads, rev B in one build at commit e2e23db (later commits change rev A's stages and records alone), rev A in a copy of that build at commit 5182482; the function rows from run 212. Rev A is not closed (below). Every figure of a path through an SRAM rests on the macros' typical-only Liberty with a 10% derate and is an estimate.

| Target | Specification | Rev A after the ECO | Rev B after the ECO | Source |
| --- | --- | --- | --- | --- |
| size at four lanes | about 82,000 cells (estimate); 47,500 planned from the first synthesis | 44,777 cells from the synthesis of the patched RTL (44,285 in release 1.2) | the same netlist | sign-off size |
| frame time | frame cycles x lanes at most 18,800; the ECO's own bound 18,540 | 4,635 x 4 = 18,540 | 4,635 x 4 = 18,540 | bench workload run |
| a frame start that waits for the banks | the frame taken whole and late, with the strobes and the held beats of the wait (integration notes) | whole at four and two lanes (release 1.3.1: the frame lost, STROBE_TIME and the block disarmed) | the same RTL | bench run `start_wait` (fails on release 1.3.1's RTL), run 212 |
| utilization | 52% rev A, 57% rev B | 26.9%: missed, listed in signoff/pending | 28.4%: missed, listed | doc/floorplan.rst, runs/area_recovery.rst |
| die area (goal) | at most 3,890,000 um2 rev A, 3,800,000 um2 rev B | 4,816,845 um2: missed, listed | 4,714,669 um2: missed, listed | sign-off goals |
| detailed route | no router violation, no antenna violation | 0 and 0 after the edit, three rounds and the finish on release 1.2's database | 0 and 0 after the route, three rounds and the finish | route gates, sign-off routing and antenna |
| setup, worst over modes and corners | at least 0, 5% OCV | +0.131 ns | +0.468 ns | sign-off slack |
| hold, worst over modes and corners | at least 0 | +0.042 ns | +0.072 ns | sign-off slack |
| SRAM address and mask pins | at most 0.5 ns, every mode and corner | within 0.5 ns (sign-off electrical) | within 0.5 ns (sign-off electrical); worst 0.376 ns at ss, at `g_tile[2].u_tile.g_bank[0].u_bank.u_sram/addr0[0]` | sign-off electrical; worst by the flow's timer on sign-off's ss parasitics |
| slew, load, fanout, clock-pin slew, port skew | kit limits, 150 ps at tt on register clock pins, 0.5 ns | rev A: slew fails on one net, 1.541 ns at ss against 1.5 ns; clocks pass | pass | sign-off electrical and clocks |
| power at the workload, static IR drop | for the grid; 3% a rail | 171.57 mW; pass | 169.73 mW; pass | sign-off power and ir |
| ECO footprint | cells added at most 2,500, nets rerouted at most 6,000 | 3,466 cells, 10,855 nets: both missed, listed (3,031 and 9,974 in run 224) | not bounded: rev B is laid out again | sign-off goals |
| rev B pins | west, east and south exact; north in order and at rev A's offsets |  | 604 pins, 0 differences against rev A after the ECO and against release 1.2's rev B | `make eco-pin-compare`, run 236 |
| equivalence | netlists equal to the RTL | sign-off: equal to the patched synthesis and the patched RTL with scan and test mode off | the same; start netlist equal to the patched synthesis; equal to rev A's netlist (`make equiv-eco-revisions`, run 236) | sign-off equiv and rtl |
| four-state reset check, scan flush | no control output unknown after reset; every chain | pass; 16 chains flushed | pass; 16 chains flushed | `make REV=A eco-layout-checks`, `make REV=B eco-layout-checks` |
| mutants, coverage | 85% of mutants and 70% in control logic caught; 90% of lines and branches | 27 of 30 (90%); coverage passes | the same bench and RTL | sign-off mutants and coverage |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDCs and notes | not written for release 1.4 | written (run 237); the SDC check passes (OpenSTA 3.8 ps above the flow's timer at tt, reported) | `make eco-views` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 passed; failed: electrical (one net) and goals; the lock not applicable in the copy (run 234) | SIGNOFF OPEN, 29 passed, open: goals (die area, listed) | runs 234 and 228 |
| `signoff run --release` | SIGNOFF PASS | not run on a rev A layout that passes | SIGNOFF FAIL, 30 passed; failed: goals alone (die area, listed) | run 229 |

## Release 1.4

Release 1.4 repairs two faults of release 1.3.1 in the same ECO as the output FIFO change (doc/design_review.rst, rows W8 to W10; runs/eco_repairs.rst):

- A frame start that waits for the banks now keeps the strobes and the held beats of its wait (eco/rtl.patch, doc/interface.rst "Frame start and strobes"). Release 1.3.1 lost the frame and disarmed the block. The bench run `start_wait` checks it at four and two lanes and fails on release 1.3.1's RTL.
- The SRAM address and mask pins are held to 0.5 ns in the layouts after the ECO and in their sign-off, through copies of the SRAM Liberty that carry 0.5 ns on those pins. Release 1.3.1 held them to the design's 1.5 ns only (1.489 ns in rev A, 1.391 ns in rev B at ss). Release 1.2's layouts keep the 1.5 ns.

Its first layouts did not route clean (runs 209 and 210): the sequencer's placement region keeps out every cell that is not its member, and the patch's copied gates and repair buffers belonged to none. The patch now names each copied gate into its unit, the edit and rev B's floorplan place the sequencer's gates in its region, and repair buffers that lie in it join it (`REGION_JOIN`). Rev B, with a finish of its own on the routed database that repairs antennas and reroutes a net that a round had led far round the macros, routes clean, passes its layout checks and the pin comparisons, and signs off but for its listed die-area goal (runs 219 to 229); rev A's runs are 218 to 240.

Rev A is not closed. Its layouts route clean and pass their route gate, scan flush and reset check (runs 223, 226 and 233), with the SRAM pins within 0.5 ns and setup met, but none has passed sign-off on all but the listed rows:
- run 223: sign-off fails clocks, 3 pins of the sequencer's clock leaf at 154.94 ps at tt against 150 ps (run 224). Rev A's rounds now split such leaves, as rev B's do.
- run 226, with the leaves split: hold misses at tt alone, -0.031 ns at two inputs of the new entry 15, since the rounds timed ss and ff (run 230). The last round now times tt too.
- run 231, the last round repairing hold at the rounds' -0.001 ns with tt timed: one end of entry 15 at -0.040 ns at tt and -0.001 ns at ff (run 240).
- run 233, the last round repairing hold to 0 ns: 433 hold buffers for one end that missed; the route gate passes (setup +0.131 ns, hold +0.059 ns), but sign-off fails electrical on one of the new nets, `u_out.g_entry[15].data[13]` D at 1.541 ns of slew at ss against 1.5 ns, behind a hold buffer (run 234).
The hold repair of the last round is the open cause: at the rounds' margin it leaves entry 15's ends a few ps short at tt, and at 0 ns it pads hundreds of ends that sign-off does not fail. The next step is one delay cell on each end that still misses after the last round's reroute, in a scripted stage on the routed database, with the slew of its net repaired.

## Closed and open

Closed: the RTL of the bank-pair tiles (frozen at commit 6fc4398) with its specification, model, bench, mutants, coverage and review rows; the flow from synthesis to GDS and views, with scan, ECO rounds on sign-off's parasitics and the project's own gates; release 1.2 of both revisions and release 1.3.1 (doc/releases.rst, rebuilt at commit 9be3703); release 1.4's RTL repair with its bench run; rev B of release 1.4, routed clean, its checks, pin comparisons and views, signed off but for its listed die-area goal; the proof of the two revisions' netlists.

Open: rev A of release 1.4 (above), whose sign-off has not passed, so its `--release` run and views were not made. Each of the following stays in signoff/pending with its cause: utilization at about half the specification's (26.9% against 52%, 28.4% against 57%) and with it both die-area goals, since the routing floor ends four layers between 30% and 34% in rev A (runs/floor_demand.rst); rev A's ECO bounds on cells added and nets rerouted (3,466 against 2,500 and 10,855 against 6,000 in run 234). So the design is not signed off.

Not run or resting on estimates: with `test_mode` free, the proof of rev B's start netlist against the patched synthesis and RTL was not reached, so test-mode capture of the patched logic is not checked against the RTL; every figure through an SRAM rests on the macros' typical-only Liberty with a 10% derate, and the SRAM pins' 0.5 ns is still 12 times the 0.04 ns to which their tables are characterized; sign-off's RTL comparison rests part of its compare points on random cycles. `make signoff` was not run from a clean clone for release 1.4: the layouts and sign-offs above come from one build in which the stages ran as the commits landed, each stage run again when its inputs' content changed (runs/eco_repairs.rst).

Noticed and not changed: at tt OpenSTA reads rev B's worst setup 3.8 ps above the flow's timer in the views' SDC check of release 1.4 (43 ps in release 1.3.1, from the east outputs' budget paths), which the check reports without judging (runs/clock_slew.rst). Rev A's last round of run 233 added 433 hold buffers for one end that missed, which the cells-added figure carries. flow/eco.tcl reads the SDC before the parasitics, so its rounds see port paths about 0.1 ns worse than sign-off. The ECO's copied sources and rev A's ECO stages are made by file times as well as by content. Four RTL assertions hold by construction and only guard later changes (tb/README.rst).

## Building and testing

The test command, which CI runs through .ci/run, is

    make ci

It runs the model's tests, checks the bench's data files against their generator, runs `signoff run --only lock,design,bench,mutants,coverage` on signoff/ftdmx.toml and on the ECO's signoff/ftdmx_eco.toml, the ECO's model tests, two-lane bench and bad inputs, makes every RTL assertion fire on its bad input, synthesizes, places, runs `signoff run --early`, holds the placed design to the floorplan and scan targets, builds the clock trees, routes, runs the three ECO rounds, holds the routed design to the routing and timing gate, proves the routed netlist equal to the RTL, and runs the four-state reset check and the scan flush; each of the project's checks also runs on a bad input that it must reject. `.ci/run` passed from a clean clone of commit 5182482 with an empty HOME in 22.5 minutes on eight threads, beside layout runs (run 239), and from commit 95ea92a in 20.8 minutes; the commits after 5182482 change documents alone. Earlier CI runs are in doc/releases.rst. The ECO's layouts run in `make signoff` alone, since they would take CI well past 30 minutes.

`make signoff` builds release 1.4 from the RTL: release 1.2's rev A to GDS and the ECO on it (`make REV=A eco-layout`); then, side by side, rev A's route gate, scan flush and four-state reset check with release 1.2's rev B layout, and rev B's start netlist, its proof (`make REV=B equiv-eco-start-b`), its layout (`make REV=B eco-layout`, seeded from rev A's edit) and the same checks; then the pin comparisons of rev B against rev A after the ECO and against release 1.2's rev B, the equivalence of the two revisions' netlists, and both sign-offs, each of which runs before the target fails on either. Release 1.3.1 is built the same way at commit 9be3703. `make eco-views REV=A` (or `REV=B`) writes the views of the layout after the ECO, `make signoff-release-1.2` builds and signs off release 1.2, and `make views REV=A` (or `REV=B`) writes its views. Single stages are `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make eco1`, `make eco2`, `make eco`, `make route-report`, `make gds`, `make early`, `make check-floorplan`, `make routability` and `make pictures`, each with `REV=A` or `REV=B`.

The project needs the installed sign-off command `signoff` and the tools named in tools/README.rst, which also says which tool runs each step. The PDK is sky130A under $PDK_ROOT. build/ is a link to a folder outside the checkout and is never committed.
