# ftdmx

ftdmx is the Fourier-transform ion-mobility demultiplexer of the acquisition ASIC, a sky130hd block clocked at 104 MHz. Over each frame it sums the histogrammer's counts for 16 mass channels and 256 chirp steps over several sweeps, transforms every channel with a 256-point FFT on four butterfly lanes, and turns each spectrum into 128 drift bins by squaring and interpolation. The bins leave on a 128-bit stream, an AXI4-Lite slave at half the clock loads the tables, and a 128-bit raw-capture bus passes through in two cycles. Eleven SRAM macros hold the frame (eight banks) and the tables. The datapath is four bank-pair tiles, each a lane, a post slice, an accumulator slice and its own two banks, driven by one sequencer; the design is flat. Rev A is the full outline; rev B is the same netlist re-fitted into the chip's shorter slot, with every pin in rev A's place.

<img src="runs/eco_b_final.png" width="360" alt="rev B after the ECO of release 1.4, final layout">

Rev B's final layout in release 1.4 (run 225: rev A's netlist after the output FIFO ECO with the waiting-start repair, laid out again at rev B's outline; drawn by flow/draw.tcl, met1 to met3, power grid left out): the eight banks turned in four columns of two, the tables in the middle column, each tile's logic between its banks, the sequencer over the table column between the lower tables and twiddle copy 1. The specification is in doc/ (specification.rst, interface.rst, floorplan.rst, integration.rst, design_review.rst), the run records in runs/, earlier releases in doc/releases.rst.

## Targets and results

Release 1.4's figures come from run 244, `make signoff` from a clean clone of commit 065cc41 with build/ a link to an empty folder, on eight threads: both layouts, their checks, the pin comparisons, the proof of the two netlists and both sign-offs, with the lock check applying. The `--release` runs are runs 245 (rev A) and 246 (rev B) on that build, rev A's views run 247. The commits after 065cc41 change documents, records and comments, and add the report target `eco-sram-pin-slew` (run 249), which no stage reads. The function rows come from run 212. Every figure of a path through an SRAM rests on the macros' typical-only Liberty with a 10% derate.

| Target | Specification | Rev A after the ECO | Rev B after the ECO | Source |
| --- | --- | --- | --- | --- |
| size at four lanes | about 82,000 cells (estimate); 47,500 planned from the first synthesis | 44,777 cells from the synthesis of the patched RTL (44,285 in release 1.2) | the same netlist | sign-off size |
| frame time | frame cycles x lanes at most 18,800; the ECO's own bound 18,540 | 4,635 x 4 = 18,540 | 4,635 x 4 = 18,540 | bench workload run |
| a frame start that waits for the banks | the frame taken whole and late, with the strobes and the held beats of the wait (integration notes) | whole at four and two lanes (release 1.3.1: the frame lost, STROBE_TIME and the block disarmed) | the same RTL | bench run `start_wait` (fails on release 1.3.1's RTL), run 212 |
| utilization | 52% rev A, 57% rev B | 26.9%: missed, listed in signoff/pending | 28.4%: missed, listed | doc/floorplan.rst, runs/area_recovery.rst |
| die area (goal) | at most 3,890,000 um2 rev A, 3,800,000 um2 rev B | 4,816,845 um2: missed, listed | 4,714,669 um2: missed, listed | sign-off goals |
| detailed route | no router violation, no antenna violation | 0 and 0 after the edit, three rounds, the ends stage and the finish on release 1.2's database | 0 and 0 after the route, three rounds and the finish | route gates, sign-off routing and antenna |
| setup, worst over modes and corners | at least 0, 5% OCV | +0.126 ns (ss, `u_out.write_index[3]`) | +0.468 ns (ss, `u_out.bin_data[5]`) | sign-off slack |
| hold, worst over modes and corners | at least 0 | +0.026 ns (tt, `u_out.g_entry[15].data[18]` SCD) | +0.072 ns (ff, `u_csr.request_data[2]`) | sign-off slack |
| SRAM address and mask pins | at most 0.5 ns, every mode and corner | within 0.5 ns; worst 0.462 ns at ss (`g_tile[2].u_tile.g_bank[0].u_bank.u_sram/addr0[1]`), 0.277 ns at tt, 0.199 ns at ff | within 0.5 ns; worst 0.376 ns at ss (`g_tile[2].u_tile.g_bank[0].u_bank.u_sram/addr0[0]`), 0.215 ns at tt, 0.151 ns at ff | sign-off electrical; the worst pins by `make eco-sram-pin-slew` on run 244's build (run 249) |
| slew, load, fanout | kit limits | pass in both modes at every corner; worst slew 1.48 ns at ss against 1.5 ns (`load_slew37022/A`) | pass; worst slew 1.496 ns at ss against 1.5 ns (`rebuffer4054/A`) | sign-off electrical |
| register clock-pin slew at tt, port skew | 150 ps; 0.5 ns | 131.1 ps; 0.339 ns at ss | 132.3 ps; 0.249 ns at ss | sign-off clocks |
| power at the workload, static IR drop | for the grid; 3% a rail | 171.55 mW; 0.71% | 169.73 mW; 0.72% | sign-off power and ir |
| ECO footprint | cells added at most 2,500, nets rerouted at most 6,000 | 3,048 cells, 10,020 nets: both missed, listed | not bounded: rev B is laid out again | sign-off goals |
| rev B pins | west, east and south exact; north in order and at rev A's offsets |  | 604 pins, 0 differences against rev A after the ECO and against release 1.2's rev B | `make eco-pin-compare` in run 244 |
| equivalence | netlists equal to the RTL | sign-off: equal to the patched synthesis and the patched RTL with scan and test mode off | the same; start netlist equal to the patched synthesis; equal to rev A's netlist (`make equiv-eco-revisions`) | sign-off equiv and rtl, run 244 |
| four-state reset check, scan flush | no control output unknown after reset; every chain | pass; 16 chains flushed | pass; 16 chains flushed | `eco-layout-checks` in run 244 |
| mutants, coverage | 85% of mutants and 70% in control logic caught; 90% of lines and branches | 27 of 30 (90%); coverage passes | the same bench and RTL | sign-off mutants and coverage |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDCs and notes | written (run 247); the SDC check passes, OpenSTA within 2 ps of the writing session | written (run 237, on run 225's layout, which run 244 rebuilt byte for byte); the SDC check passes | `make eco-views` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 30 passed; open: goals alone (die area, cells added, nets rerouted, listed) | SIGNOFF OPEN, 30 passed; open: goals alone (die area, listed) | run 244 |
| `signoff run --release` | SIGNOFF PASS | SIGNOFF FAIL, 30 passed; failed: goals alone (die area, cells added, nets rerouted, listed), run 245 | SIGNOFF FAIL, 30 passed; failed: goals alone (die area, listed), run 246 | runs 245 and 246 |

## Release 1.4

Release 1.4 repairs two faults of release 1.3.1 in the same ECO as the output FIFO change (doc/design_review.rst, rows W8 to W10; runs/eco_repairs.rst):

- A frame start that waits for the banks now keeps the strobes and the held beats of its wait (eco/rtl.patch, doc/interface.rst "Frame start and strobes"). Release 1.3.1 lost the frame and disarmed the block. The bench run `start_wait` checks it at four and two lanes and fails on release 1.3.1's RTL.
- The SRAM address and mask pins are held to 0.5 ns in the layouts after the ECO and in their sign-off, through copies of the SRAM Liberty that carry 0.5 ns on those pins. Release 1.3.1 held them to the design's 1.5 ns only (1.489 ns in rev A, 1.391 ns in rev B at ss). Release 1.2's layouts keep the 1.5 ns. `make eco-sram-pin-slew REV=A` (or `REV=B`) reports the worst of these pins at each corner.

Rev A is release 1.2's routed rev A with the ECO made on its database: the edit, three repair rounds on sign-off's parasitics, the ends stage and the finish (eco/README.rst). The sequencer's copied gates are members of its placement region, so the edit and rev B's floorplan keep them in it, and repair buffers that lie in a region join it (`REGION_JOIN`). The last round times tt as well as ss and ff, and the ends stage puts one cell beside each end that the last round's reroute leaves under 0.02 ns of hold (two in this layout), since a round times the cells it resizes on their old wires and then routes their nets again. Rev B is laid out again from rev A's netlist after the ECO at its own outline, with a finish of its own that repairs antennas and reroutes nets led far round the macros. Both revisions sign off but for the listed goals, and the rev B pin comparison is clean.

## Closed and open

Closed: the RTL of the bank-pair tiles (frozen at commit 6fc4398) with its specification, model, bench, mutants, coverage and review rows; the flow from synthesis to GDS and views, with scan, ECO rounds on sign-off's parasitics and the project's own gates; release 1.2 of both revisions and release 1.3.1 (doc/releases.rst, rebuilt at commit 9be3703); release 1.4 of both revisions (run 244), each routed clean, through its scan flush, reset check and sign-off but for the listed rows, with its `--release` run, its views, the clean rev B pin comparisons and the proof of the two netlists.

Open, each in signoff/pending with its cause: utilization at about half the specification's (26.9% against 52%, 28.4% against 57%) and with it both die-area goals, since the routing floor ends four layers between 30% and 34% in rev A (runs/floor_demand.rst); rev A's ECO bounds on cells added and nets rerouted (3,048 against 2,500 and 10,020 against 6,000 in run 244). So `signoff` gives SIGNOFF OPEN, or SIGNOFF FAIL with `--release`, on these goals alone, and the design is not signed off.

Not run or resting on estimates: with `test_mode` free, the proof of rev B's start netlist against the patched synthesis and RTL was not reached, so test-mode capture of the patched logic is not checked against the RTL; every figure through an SRAM rests on the macros' typical-only Liberty with a 10% derate, and the SRAM pins' 0.5 ns is still 12 times the 0.04 ns to which their tables are characterized; sign-off's RTL comparison rests part of its compare points on random cycles.

Noticed and not changed: at tt OpenSTA reads rev B's worst setup 3.8 ps above the flow's timer in the views' SDC check of release 1.4, which the check reports without judging (runs/clock_slew.rst). Every ECO round and the ends stage route the clock port's net again, since its wire (about 1,490 um) is over the length at which flow/eco.tcl reroutes a clock net led round a macro (three times its 346 um span plus 200 um). The new entry 15's clock gate is an `sdlclkp_1` with 0.78 ns of output slew at tt, ahead of its copied buffer branch, and the entry's ends are the nearest to hold at tt. flow/eco.tcl reads the SDC before the parasitics, so its rounds see port paths about 0.1 ns worse than sign-off. The ECO's copied sources and rev A's ECO stages are made by file times as well as by content. Four RTL assertions hold by construction and only guard later changes (tb/README.rst). flow/lib.tcl keeps two procs of the crossbar's floorplans that no script calls (`place_column`, `strap_lattice`), eco/functional.tcl a stop after the edit's global route (`ECO_CHECK_ONLY`) that no make file sets, and eco/eco.mk a rev B rule for rev A's final database that nothing needs since rev B is seeded from rev A's edit.

## Kept outside the build

These scripts, targets and settings stay in the tree, but neither `make signoff` nor `make ci` runs them, and the final layouts do not need them. Each is given with the commit and runs at which it last ran.

| Script, target or setting | What it does | Last run |
| --- | --- | --- |
| scripts/route_demand.py | shares the global router's overflow among the crossbar's net classes | runs 40 and 41 (runs/routing_demand.rst), crossbar RTL rebuilt from commit a00b4dd |
| scripts/congestion_map.py | draws the global router's overflow over the macro outlines of a placed DEF | run 109 (runs/area_recovery.rst); reads any placed DEF at this commit |
| scripts/floor_demand.py | counts Steiner crossings against the tracks at every channel and passage cut | release 1.1's layouts at commit 91be552 (runs/floor_demand.rst) |
| scripts/rc_correlation.py, flow/rc_correlation.tcl | compare the flow's parasitic estimates with sign-off's SPEF net by net | release 1.0's build of commit af974d4, runs 87 and 88 (runs/rc_correlation.rst) |
| scripts/clock_to_output.py | the views' largest clock-to-output time of each output group | release 1.3.1's views (commit 1bdd864, build of run 197) |
| `make routability` | the router's routability check on a placement | run 132 (runs/area_recovery.rst) |
| `make groute`, `make REV=B eco-place` | global route of a placement, to judge it | runs 98 and 99 at commit 91be552 |
| `make pictures`, `make net-picture` | pictures of a stage's DEF and of nets in one area | runs/eco_a_final.png of run 244's rev A (equal to run 241's), runs/eco_b_final.png of run 225 |
| `make signoff-release-1.2`, `make views` | sign-off and views of release 1.2 (scripts/power_sources.py writes its supply feed points) | runs 141 to 144 |
| `make equiv-synth`, `make equiv-place` | equivalence of the synthesized and placed netlists with the RTL | the crossbar's placement (tools/README.rst) |
| floorplan settings' other values (`TILE_SHAPE`, `TABLE_COLUMN`, `RESCALE_PLACE`, `PORT0_FACING`, `SOUTH_MOUTHS`, `PIN_BAND_ALIGN`, `NORTH_CHANNEL_B`) | the floorplans tried before the one in use | runs 48 to 140 (runs/area_recovery.rst and runs/floor_demand.rst); `RESCALE_PLACE=north` and `PORT0_FACING=edge` at commit 73cab84 |
| `PIN_REGISTERS=read write`, `CLOCK_TREE_REVS=A B`, `CTS_TOOL_OPTIONS=-max_skew 0.3` | registers at both port directions, clock trees built for both revisions, a skew target | runs 137 and 138 (the first two), runs 136 to 140 (both trees) |
| rev A's last ECO round with hold aimed at 0 ns or 0.005 ns (`ECO_ROUND_HOLD_MARGIN` on `repair3`) | hold buffers on every end under the margin | runs 233 and 234 at commit 5182482, run 232 at commit 95ea92a |

## Building and testing

The test command, which CI runs through .ci/run, is

    make ci

It runs the model's tests, checks the bench's data files against their generator, runs `signoff run --only lock,design,bench,mutants,coverage` on signoff/ftdmx.toml and on the ECO's signoff/ftdmx_eco.toml, the ECO's model tests, two-lane bench and bad inputs, makes every RTL assertion fire on its bad input, synthesizes, places, runs `signoff run --early`, holds the placed design to the floorplan and scan targets, builds the clock trees, routes, runs the three ECO rounds, holds the routed design to the routing and timing gate, proves the routed netlist equal to the RTL, and runs the four-state reset check and the scan flush; each of the project's checks also runs on a bad input that it must reject. `.ci/run` passed from a clean clone of commit b209559 with an empty HOME in 24.2 minutes on eight threads (run 250), and from commit 81e35c7 in 22.9 minutes beside run 244 (run 248). Earlier CI runs are in doc/releases.rst. The ECO's layouts run in `make signoff` alone, since they would take CI well past 30 minutes.

`make signoff` builds release 1.4 from the RTL, in 191 minutes on eight threads (run 244): release 1.2's rev A to GDS and the ECO on it (`make REV=A eco-layout`); then, side by side, rev A's route gate, scan flush and four-state reset check with release 1.2's rev B layout, and rev B's start netlist, its proof (`make REV=B equiv-eco-start-b`), its layout (`make REV=B eco-layout`, seeded from rev A's edit) and the same checks; then the pin comparisons of rev B against rev A after the ECO and against release 1.2's rev B, the equivalence of the two revisions' netlists, and both sign-offs, each of which runs before the target fails on either. Release 1.3.1 is built the same way at commit 9be3703. `make eco-views REV=A` (or `REV=B`) writes the views of the layout after the ECO, `make signoff-release-1.2` builds and signs off release 1.2, and `make views REV=A` (or `REV=B`) writes its views. Single stages are `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make eco1`, `make eco2`, `make eco`, `make route-report`, `make gds`, `make early`, `make check-floorplan`, `make routability` and `make pictures`, each with `REV=A` or `REV=B`.

The project needs the installed sign-off command `signoff` and the tools named in tools/README.rst, which also says which tool runs each step. The PDK is sky130A under $PDK_ROOT. build/ is a link to a folder outside the checkout and is never committed.
