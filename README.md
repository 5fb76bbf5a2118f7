# ftdmx

ftdmx is the Fourier-transform ion-mobility demultiplexer of the acquisition ASIC, a sky130hd block clocked at 104 MHz. Over each frame it sums the histogrammer's counts for 16 mass channels and 256 chirp steps over several sweeps, transforms every channel with a 256-point FFT on four butterfly lanes, and turns each spectrum into 128 drift bins by squaring and interpolation. The bins leave on a 128-bit stream, an AXI4-Lite slave at half the clock loads the tables, and a 128-bit raw-capture bus passes through in two cycles. Eleven SRAM macros hold the frame (eight banks) and the tables. The datapath is four bank-pair tiles, each a lane, a post slice, an accumulator slice and its own two banks, driven by one sequencer; the design is flat. Rev A is the full outline; rev B is the same netlist re-fitted into the chip's shorter slot, with every pin in rev A's place.

<img src="runs/eco_a_final.png" width="360" alt="rev A after the output FIFO ECO, final layout">

Rev A's final layout in release 1.3.1, the last release whose layouts route clean (run 197, byte for byte run 190's: the output FIFO ECO on run 141's layout of release 1.2; drawn by flow/draw.tcl, met1 to met3, power grid left out): the eight banks turned in four columns of two, the tables in the middle column, each tile's logic between its banks. The specification is in doc/ (specification.rst, interface.rst, floorplan.rst, integration.rst, design_review.rst), the run records in runs/, earlier releases in doc/releases.rst.

## Targets and results

Release 1.3.1's figures, from runs 197 (`make signoff` and the project's own checks), 198 and 199 (its sign-offs of rev A and rev B) and 200 and 201 (`--release`), all on the build of commit 9be3703 on the machine of those runs, with the two rows that release 1.4 answers: the waiting start from the bench of release 1.4's RTL (run 212), and the SRAM pin slew from sign-off's electrical check with the 0.5 ns bound on release 1.3.1's layouts as rebuilt here (runs 203 to 205). Release 1.4's own layouts did not route clean (below), so none of its layout figures stand in the table. Every figure of a path through an SRAM rests on the macros' typical-only Liberty with a 10% derate and is an estimate.

| Target | Specification | Rev A after the ECO | Rev B after the ECO | Source |
| --- | --- | --- | --- | --- |
| size at four lanes | about 82,000 cells (estimate); 47,500 planned from the first synthesis | 45,079 cells from the synthesis of the patched RTL (44,285 in release 1.2); 44,892 logic cells and 10,613 registers in the layout | the same netlist | sign-off size, runs 198 and 199 |
| frame time | frame cycles x lanes at most 18,800; the ECO's own bound 18,540 | 4,635 x 4 = 18,540 (release 1.2: 4,666 x 4) | 4,635 x 4 = 18,540 | bench workload run, runs 198 and 199 |
| a frame start that waits for the banks | the frame taken whole and late, with the strobes and the held beats of the wait (integration notes) | release 1.3.1: the frame lost, STROBE_TIME and the block disarmed; release 1.4's RTL: whole at four and two lanes | the same RTL | bench run `start_wait` (fails on release 1.3.1's RTL), run 212 |
| utilization | 52% rev A, 57% rev B | 26.9%: missed, listed in signoff/pending | 28.4%: missed, listed | doc/floorplan.rst, runs/area_recovery.rst |
| die area (goal) | at most 3,890,000 um2 rev A, 3,800,000 um2 rev B | 4,816,845 um2 (2,683.18 x 1,795.20 um): missed, listed | 4,714,669 um2 (2,683.18 x 1,757.12 um): missed, listed | runs 198 and 199 |
| detailed route | no router violation | 0 after the ECO's edit and three rounds on release 1.2's database | 0 after the route and three ECO rounds, the third closing in its first router call | run 197, route gates |
| setup at ss / tt / ff, functional mode | at least 0, both modes, 5% OCV | +0.108 / +2.267 / +3.219 ns | +0.402 / +2.698 / +3.548 ns | runs 198 and 199 |
| hold at ss / tt / ff | at least 0, both modes | +0.107 / +0.019 / +0.018 ns | +0.277 / +0.130 / +0.068 ns | runs 198 and 199 |
| slew, load and fanout | kit limits; SRAM address and mask pins at most 0.5 ns | met against 1.5 ns; worst slew 1.489 ns at ss, at an SRAM address pin, so 128 SRAM pins over 0.5 ns at ss (run 204) | met against 1.5 ns; worst 1.391 ns at ss, 134 SRAM pins over 0.5 ns (run 205) | runs 198, 199, 204 and 205 |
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

## Release 1.4, not laid out clean

Release 1.4 repairs two faults of release 1.3.1 in the same ECO as the output FIFO change (doc/design_review.rst, rows W8 and W9; runs/eco_repairs.rst):

- A frame start that waits for the banks now keeps the strobes and the held beats of its wait. When the host stalls beyond the allowance, the start is latched, its strobes count as the frame's steps, `cnt_ready` stays low through the start cycle, and the strobes are not timed until the held beats have caught up (eco/rtl.patch, doc/interface.rst "Frame start and strobes"). Release 1.3.1 lost the frame and disarmed the block. The bench run `start_wait` checks it at four and two lanes and fails on release 1.3.1's RTL; every bench run, the mutants and the coverage pass on the patched RTL (run 212).
- The SRAM address and mask pins are held to 0.5 ns in the layouts after the ECO and in their sign-off, through copies of the SRAM Liberty that carry 0.5 ns on those pins. Release 1.3.1 held them to the design's 1.5 ns only, and sign-off's electrical check with the 0.5 ns bound fails on its layouts: 128 pins over at ss in rev A (worst 1.489 ns) and 134 in rev B (worst 1.391 ns) (runs 204 and 205). Release 1.2's layouts keep the 1.5 ns, as their configurations and the constraints' comments say.

The patch into the routed netlist now also compares the sources that each function reads, since random values had missed endpoints that change only when two counters meet, and had reused a routed net that was equal only on those values (runs 206 to 208). With it the proof of rev B's start netlist against the patched synthesis gives EQUIVALENT.

Neither layout routed clean in this session:

- Rev A (run 209): the edit and three ECO rounds on release 1.2's routed database left three router violations at the table column's mouth, and 156 nets over the antenna ratios. The finish's antenna repair came back to those three, and its three calls on the nets around them raised the count to 23 (22 in a second finish with diodes alone in its antenna repair; a third, with the calls' reach cut from 10 to 2 um, held 2 to 3 and was stopped unfinished, run 216). On the third round's database, sign-off gives setup +0.070 ns and hold +0.014 ns in both modes at every corner, and 3 SRAM pins over 0.5 ns at ss (worst 0.681 ns, at `g_twiddle[1].u_twiddle.u_sram/addr1[2]`, behind a buffer that the second round placed 330 um from the pin), none at tt or ff (run 214). So the bound is met in rev A but for those three pins, and the route is not.
- Rev B (runs 210 and 211): the route stage left 968 violations with the 0.5 ns bound in its repair and 1,142 without it, in windows at the table column's mouth where the router found more nets than tracks. The global route's congestion rose from 20,066 to about 24,500 against release 1.3.1's rev B with or without the bound, so the bound is not the cause. Rev B's start netlist differs from release 1.3.1's by 406 more cells created and 254 more removed, and 720 of its cells were placed between their neighbours for want of a seed, against 297. The cause was not found.

So release 1.4 has no layout to sign off, its figures are not in the table, and the pin comparison, the scan flush, the reset check and both sign-offs were not run on it. Release 1.3.1 (commit 9be3703) stays the last release whose layouts route clean, and it holds the faults above.

## Closed and open

Closed: the RTL of the bank-pair tiles (frozen at commit 6fc4398) with its specification, model, bench, mutants, coverage and review rows; the flow from synthesis to GDS and views, with scan, three ECO rounds on sign-off's parasitics and the project's own gates; release 1.2 of both revisions and release 1.3.1 (doc/releases.rst); in release 1.4, the repair of the waiting start in the RTL patch with its bench run at both lane counts, the SRAM pin bound of 0.5 ns in the ECO's repair and sign-off, seen to fail on release 1.3.1's layouts, and the patch into the routed netlist proved on rev B's start netlist.

Open: release 1.4's layouts, which did not route clean (above), and with them its sign-off, its pin comparison and its views. Each of the following stays in signoff/pending with its cause and the attempts that missed: utilization at about half the specification's (26.9% against 52%, 28.4% against 57%) and with it both die-area goals, since the routing floor ends four layers between 30% and 34% in rev A (runs/floor_demand.rst); rev A's ECO bound on nets rerouted (8,036 against 6,000 in release 1.3.1). So the design is not signed off.

Not run or resting on estimates: with `test_mode` free, the proof of rev B's start netlist against the patched synthesis and RTL was not reached, so test-mode capture of the patched logic is not checked against the RTL; every figure through an SRAM rests on the macros' typical-only Liberty with a 10% derate, and the SRAM pins' 0.5 ns is still 12 times the 0.04 ns to which their tables are characterized; sign-off's RTL comparison rests 920 of 32,781 points on random cycles (release 1.3.1). doc/views_eco_a.rst and views_eco_b.rst describe release 1.3.1's views (commit 9be3703), which `make eco-views` at this commit does not write. The layouts of release 1.3.1 were rebuilt on this machine (run 203), but not compared with run 197's, whose databases were on the replaced machine.

Noticed and not changed: at tt the flow's timer reads rev B's east output budgets 0.15 ns tighter than OpenSTA and sign-off (43 ps of worst setup in release 1.3.1), which the views' SDC check reports without judging, and which stays listed here as a miss of that comparison (runs/clock_slew.rst). flow/eco.tcl reads the SDC before the parasitics, so its rounds see port paths about 0.1 ns worse than sign-off. The ECO's copied sources and rev A's ECO stages are made by file times. Four RTL assertions hold by construction and only guard later changes (tb/README.rst).

## Building and testing

The test command, which CI runs through .ci/run, is

    make ci

It runs the model's tests, checks the bench's data files against their generator, runs `signoff run --only lock,design,bench,mutants,coverage` on signoff/ftdmx.toml and on the ECO's signoff/ftdmx_eco.toml, the ECO's model tests, two-lane bench and bad inputs, makes every RTL assertion fire on its bad input, synthesizes, places, runs `signoff run --early`, holds the placed design to the floorplan and scan targets, builds the clock trees, routes, runs the three ECO rounds, holds the routed design to the routing and timing gate, proves the routed netlist equal to the RTL, and runs the four-state reset check and the scan flush; each of the project's checks also runs on a bad input that it must reject. `.ci/run` passed from a clean clone of commit 225a617 with an empty HOME in 28.0 minutes on eight threads, beside layout runs (run 213), and from a clean clone of commit 020f3f3 in 27.0 minutes (run 215); the commits after 020f3f3 change documents alone. Earlier CI runs are in doc/releases.rst. The ECO's layouts run in `make signoff` alone, since they would take CI well past 30 minutes.

`make signoff` builds release 1.4 from the RTL: release 1.2's rev A to GDS and the ECO on it (`make REV=A eco-layout`); then, side by side, rev A's route gate, scan flush and four-state reset check with release 1.2's rev B layout, and rev B's start netlist, its proof (`make REV=B equiv-eco-start-b`), its layout (`make REV=B eco-layout`, seeded from rev A's last ECO round) and the same checks; then the pin comparisons of rev B against rev A after the ECO and against release 1.2's rev B, the equivalence of the two revisions' netlists, and both sign-offs, each of which runs before the target fails on either. At this commit its route gates fail (above). Release 1.3.1 is built the same way at commit 9be3703. `make eco-views REV=A` (or `REV=B`) writes the views of the layout after the ECO, `make signoff-release-1.2` builds and signs off release 1.2, and `make views REV=A` (or `REV=B`) writes its views. Single stages are `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make eco1`, `make eco2`, `make eco`, `make route-report`, `make gds`, `make early`, `make check-floorplan`, `make routability` and `make pictures`, each with `REV=A` or `REV=B`.

The project needs the installed sign-off command `signoff` and the tools named in tools/README.rst, which also says which tool runs each step. The PDK is sky130A under $PDK_ROOT. build/ is a link to a folder outside the checkout and is never committed.
