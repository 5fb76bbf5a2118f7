# ftdmx

ftdmx is the Fourier-transform ion-mobility demultiplexer of the acquisition ASIC, a sky130hd block clocked at 104 MHz. Over each frame it sums the histogrammer's counts for 16 mass channels and 256 chirp steps over several sweeps, transforms every channel with a 256-point FFT on four butterfly lanes, and turns each spectrum into 128 drift bins by squaring and interpolation. The bins leave on a 128-bit stream, an AXI4-Lite slave at half the clock loads the tables, and a 128-bit raw-capture bus passes through in two cycles. Eleven SRAM macros hold the frame (eight banks) and the tables. The design is flat, one level, so the sign-off timing is the flat timing.

![placed rev A layout](runs/columns_a_place.png)

The picture is the placed rev A layout (turned banks in four two-high columns, tables in the middle). The specification is in doc/ (specification.rst, interface.rst, floorplan.rst, integration.rst, design_review.rst), the run records in runs/.

## Targets and results

Figures come from commit 75d4aaa, from a clean checkout through `.ci/run` (CI), unless a row names a run in runs/.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| size at four lanes | about 82,000 cells (estimate) | 47,502 cells, 533,136 um2 with scan flops; LANES = 4, the value nearer 82,000 | CI synthesis |
| frame time | frame cycles x lanes at most 18,800 | 4,637 x 4 = 18,548 | bench run workload |
| clock, core_clk at placement | 9.615 ns at ss_100C_1v60, 5% OCV, 0.29 ns uncertainty, within 5% of the period | WNS +0.320 ns, TNS 0 (ideal clocks) | CI placement |
| clock after the tree | as above, and hold at ff_n40C_1v95 | setup +0.26 ns at ss, hold +0.05 ns at ff, placement parasitics | runs/clock_tree_route.rst (run 21) |
| utilization | 52% rev A, 57% rev B | 51.9% rev A, 56.8% rev B | CI, runs 21 and 34 |
| region density at placement | at most 65% (plan) | 53 to 74%: missed | CI |
| global route | no overflow | 271,968 tracks over met1 to met4: missed | CI |
| detailed route | no router violations | 480,347 violations: missed | run 21 |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 17 of 20 | CI |
| coverage | 90% of lines and branches | 100% of lines (900), 100% of branches (305) | CI |
| equivalence | placed netlist equal to the RTL | proved (scan enable held low, scan outputs removed) | CI |
| four-state reset check | no control output unknown after reset | passes on the RTL and the synthesized netlist | CI |
| scan flush | every chain | 16 chains (15 of 676 or 677 flops on core_clk, 125 on cfg_clk) flushed | CI |
| whole sign-off run | SIGNOFF PASS | every function and netlist check passes (bench, gate simulation, coverage, mutants, equivalence, crossings, constraints, placement, macros, grid, power, IR drop); antenna, electrical, slack (setup -1.617 ns, hold -0.300 ns), clocks, routing, LVS and DRC fail on the unroutable layout (SIGNOFF FAIL) | runs/signoff_first.rst, at commit dc7634c |
| views, rev B re-fit and pin comparison | hand-off | not run | |

## Closed and open

Closed: the specification, interface, review table and integration notes; the reference model and its tests; every RTL unit at full size; the testbench (nine runs, passing in sign-off's bench check, with the mutant bars met and full line and branch coverage); constraints for both modes; the flow through synthesis, floorplan, power grid, scan insertion, placement, global route, clock tree, detailed route and GDS, and `make signoff`; the floorplan study and the choice of floorplan; equivalence of the placed netlist; the four-state reset check and the scan flush.

Open: the layout does not route. At the specification's 52% the macros cover 73% of the core, and every arrangement tried (turned banks in columns, a ring, compact regions, the plan's three bands at 31%) leaves global-route overflow, because the traffic between all eight banks and the lanes meets in the middle of the block. The flow still goes on to detailed route and a GDS, however dirty, so that the whole sign-off run lists every miss, but the views, the rev B re-fit and the pin comparison are not reached, and the per-region density limit is missed. Misses stand in signoff/pending with their figures. The design is not signed off. The RTL is not frozen yet, since a layout that routes may need an architecture change.

## Running

The test command, which CI runs through .ci/run, is

    make ci

It runs the model's tests, checks that the bench's data files match their generator, runs `signoff run signoff/ftdmx.toml --only lock,design,bench,mutants,coverage`, synthesizes, places and globally routes the block at full size, runs `signoff run --early` on the placed DEF, holds the placed design to the floorplan and scan targets (scripts/check_floorplan.py), proves the placed netlist equal to the RTL, and runs the four-state reset check and the scan flush, each of the project's checks also on a bad input that it must reject. It takes about 5 minutes on 8 threads. Single stages are `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make early`, `make check-floorplan` and `make pictures`, with `REV=A` or `REV=B` and `CANDIDATE=columns`, `ring` or `bands`. `make xcheck` and `make scan-flush` run the four-state reset check and the scan flush.

The project needs the installed sign-off command `signoff` and the tools named in tools/README.rst, which also says which tool runs each step. The PDK is sky130A under $PDK_ROOT. build/ is a link to a folder outside the checkout and is never committed.
