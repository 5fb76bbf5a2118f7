# ftdmx

ftdmx is the Fourier-transform ion-mobility demultiplexer of the acquisition ASIC, a sky130hd block clocked at 104 MHz. Over each frame it sums the histogrammer's counts for 16 mass channels and 256 chirp steps over several sweeps, transforms every channel with a 256-point FFT on four butterfly lanes, and turns each spectrum into 128 drift bins by squaring and interpolation. The bins leave on a 128-bit stream, an AXI4-Lite slave at half the clock loads the tables, and a 128-bit raw-capture bus passes through in two cycles. Eleven SRAM macros hold the frame (eight banks) and the tables. The datapath is four bank-pair tiles, each a lane, a post slice, an accumulator slice and its own two banks, driven by one sequencer. The design is flat, one level, so the sign-off timing is the flat timing.

<img src="runs/tiles_a_final.png" width="440" alt="rev A, final layout"> <img src="runs/tiles_b_final.png" width="440" alt="rev B, final layout">

The pictures are the final layouts of rev A (left) and rev B (right), drawn by flow/draw.tcl from the DEFs of runs 87 and 88 (met1 to met3 shown, the power grid left out): banks turned in four columns of two, the tables in the middle column, and each tile's logic in the passage between its banks and in the channels beside them. The specification is in doc/ (specification.rst, interface.rst, floorplan.rst, integration.rst, design_review.rst), the run records in runs/.

## Targets and results

Rev A's and rev B's figures come from the whole sign-off runs 87 and 88, which `make signoff` made from a clean checkout of commit af974d4 (runs/signoff_revb.rst). They equal those of runs 82 and 83, the same flow in the working build. Every figure of a path through an SRAM rests on the macros' typical-only Liberty with a 10% derate and is an estimate.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| size at four lanes | about 82,000 cells (estimate); planned 47,500 from the first synthesis | 44,285 cells, 516,553 um2 with scan flops | synthesis |
| frame time | frame cycles x lanes at most 18,800 | 4,666 x 4 = 18,664 | bench run workload |
| utilization | 52% rev A, 57% rev B | 25.9% rev A, 28.4% rev B: missed, listed in signoff/pending | runs/tiles_study.rst |
| outline | about 3:2 | rev A die 2703.88 x 1808.80 um, rev B 2703.88 x 1743.52 um (core aspect 1.5) | doc/floorplan.rst |
| placed setup at ss | within 5% of the period (-0.48 ns) | +0.884 ns (rev A), +0.822 ns (rev B) | runs 87, 88 |
| detailed route | no router violation | 0 after routing and after both ECO rounds, both revisions | runs 87, 88 |
| setup and hold | at least 0 at ss, tt and ff, both modes, 5% OCV | rev A: setup +0.492 ns, hold +0.066 ns; rev B: setup -0.210 ns (9 endpoints), hold +0.048 ns | runs 87, 88 |
| slew and load | kit limits | rev A: met; rev B: 9 pins over the slew limit (up to 3.15 ns), 2 over the load limit (up to 611 fF) | runs 87, 88 |
| power at the workload | for the grid | 168.4 mW (rev A), 174.7 mW (rev B) | runs 87, 88 |
| static IR drop | within 3% a rail, fed at the west and east met5 edges | 0.70% (12.6 mV) rev A, 0.73% (13.2 mV) rev B | runs 87, 88 |
| whole sign-off, rev A | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run 87 |
| whole sign-off, rev B | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass; setup and electrical misses listed in signoff/pending after three attempts | run 88, runs/signoff_revb.rst |
| rev B pins | west, east and south exact; north order and offsets | 604 pins, 0 differences | make pin-compare, runs 87 and 88 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20 | runs/mutants.rst |
| coverage | 90% of lines and branches | 100% of lines and branches | runs/mutants.rst |
| equivalence | routed netlist equal to the RTL | proved (scan enable held low, scan outputs removed) | make equiv-route |
| four-state reset check | no control output unknown after reset | passes on the RTL and the synthesized netlist | make xcheck |
| scan flush | every chain | 16 chains (15 of 690 or 691 flops on core_clk, 125 on cfg_clk) flushed | make scan-flush |
| assertions | each seen to fail once | 14 of 14 fire on a bad input | make assert-bad, tb/README.rst |

## RTL freeze

The RTL is frozen at commit 6fc4398 (the bank-pair tiles): 44,285 cells, of them 10,482 flops, and 516,553 um2 of cells with scan flops. The outlines derived from it are a rev A core of 2692.84 x 1797.92 um and a rev B core of 2692.84 x 1732.64 um, at 26% and 28.5% (doc/floorplan.rst). Later RTL changes need a reason from a report, a review row or a failing test.

## Closed and open

Closed: the second revision of the plan in the RTL (bank-pair tiles, one sequencer stream, the parity bank map) with its specification, reference model and conflict test, and the review rows D1 to D4 with their tests; the testbench with the D1 cases, mutants and coverage over their bars, and every RTL assertion seen to fail on a bad input; the floorplan study of the tiles; a flow through floorplan, scan, placement, clock tree, routing, two scripted ECO rounds on the routed database, GDS and hand-off views (`make views`); rev A's sign-off (SIGNOFF PASS from a clean checkout); rev B laid out from rev A's netlist with its chains, routed clean, frozen logic proved by sign-off, and every pin in rev A's place; static IR drop within 1% at both revisions with the plan's edge feed points; CI at full size through detailed routing and both ECO rounds; release 1.0 from a clean checkout, with hand-off views of both revisions.

Open: utilization is half the specification's (26% against 52%), because at 52% the macros cover 74% of the core and met1 to met4 cannot carry what passes between them; it stands in signoff/pending with its cause. Rev B is not signed off. Its setup misses by 0.21 ns at ss on nine paths inside tile 3's accumulator slice, whose nets the router leads around a bank (up to 3.2 mm of wire for 0.5 mm of distance), and nine repair and antenna buffers on such nets miss the slew limit; five attempts (a second ECO round, a channel above the upper banks, a keepout at the channels' north ends, a higher price of area in the ECO's repair, buffers in the passage on the detoured nets) did not close it without breaking the route, so both misses stand in signoff/pending (runs/signoff_revb.rst). The design as a whole is therefore not signed off.

Noticed and not changed: the frame time at four lanes is 4,666 cycles, 31 above the plan, because the drift pass's credit loop is 17 cycles against 16 FIFO entries (doc/integration.rst gives the host's stall allowance that follows); a 17th entry would change the frozen RTL. The flow's own extraction reads up to 1.2 ns more setup slack than sign-off's, so the layout stages keep a 0.6 ns margin and the ECO rounds and the route gate time sign-off's parasitics. Four RTL assertions hold by construction and only guard later changes (tb/README.rst).

## Release 1.0

Release 1.0 is the layout of commit af974d4, which `make signoff` built from a clean checkout in 60 minutes on eight threads, with rev B's stages up to routing made alongside by a `make REV=B gds` in the same checkout (runs 87 and 88). On that build `signoff run --release` gave SIGNOFF PASS for rev A (30 checks) and SIGNOFF FAIL for rev B, whose two pending misses (setup and electrical) count as failures at a release. Rev B's setup and slew misses stood after the attempts that runs/signoff_revb.rst records, so release 1.0 goes out from these databases, and the design is not signed off: rev A is, rev B is not. `make views REV=A` and `make views REV=B` wrote the hand-off views of both from the same checkout; built files are not committed. Later commits change documents only.

## Running

The test command, which CI runs through .ci/run, is

    make ci

It runs the model's tests, checks that the bench's data files match their generator, runs `signoff run signoff/ftdmx.toml --only lock,design,bench,mutants,coverage`, makes every RTL assertion fire on its bad input (`make assert-bad`), synthesizes, places, runs `signoff run --early` on the placed DEF, holds the placed design to the floorplan and scan targets (scripts/check_floorplan.py), builds the clock trees, routes, runs both ECO rounds, holds the routed design to the routing and timing gate (scripts/check_route.py), proves the routed netlist equal to the RTL, and runs the four-state reset check and the scan flush, each of the project's checks also on a bad input that it must reject. It passed in 10.3 minutes on eight threads from a clean clone (empty HOME) at commit abc4149, beside a release run on eight more; later commits change documents, pictures and the reasons in signoff/pending only.

`make signoff` builds both revisions from the RTL to GDS, both ECO rounds included, runs the project's checks and the whole sign-off of each, and compares rev B's pins with rev A's (`make pin-compare`). `make views REV=A` (or `REV=B`) writes the hand-off views into build/ftdmx/views_A: GDS, LEF, Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist, SPEF of each corner and the SDC of each mode. Single stages are `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make eco1`, `make eco`, `make route-report`, `make gds`, `make early`, `make check-floorplan`, `make routability` and `make pictures`, each with `REV=A` or `REV=B`.

The project needs the installed sign-off command `signoff` and the tools named in tools/README.rst, which also says which tool runs each step. The PDK is sky130A under $PDK_ROOT. build/ is a link to a folder outside the checkout and is never committed.
