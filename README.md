# ftdmx

ftdmx is the Fourier-transform ion-mobility demultiplexer of the acquisition ASIC, a sky130hd block clocked at 104 MHz. Over each frame it sums the histogrammer's counts for 16 mass channels and 256 chirp steps over several sweeps, transforms every channel with a 256-point FFT on four butterfly lanes, and turns each spectrum into 128 drift bins by squaring and interpolation. The bins leave on a 128-bit stream, an AXI4-Lite slave at half the clock loads the tables, and a 128-bit raw-capture bus passes through in two cycles. Eleven SRAM macros hold the frame (eight banks) and the tables. The design is flat, one level, so the sign-off timing is the flat timing.

![placed rev A layout](runs/columns_a_place.png)

The picture is the placed rev A layout (turned banks in four two-high columns, tables in the middle). The specification is in doc/ (specification.rst, interface.rst, floorplan.rst, integration.rst, design_review.rst), the run records in runs/.

## Targets and results

Figures come from commit FIGURES_COMMIT unless a row says otherwise.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| clock, core_clk | 9.615 ns at ss_100C_1v60, 5% OCV, 0.29 ns uncertainty | placed WNS +0.589 ns, TNS 0 (ideal clocks, placement only) | runs/ run 19 |
| size at four lanes | about 82,000 cells (estimate) | 47,564 cells, 536,467 um2 with scan flops; LANES = 4 | synthesis, run 19 |
| frame time | frame cycles x lanes at most 18,800 | 4,637 x 4 = 18,548 | bench run workload |
| utilization | 52% rev A, 57% rev B | 51.8%, 56.8% | runs 19, 20 |
| region density at placement | at most 65% (plan) | 57 to 82% (rev A), 59 to 92% (rev B): missed | runs 19, 20 |
| global route | no overflow | 293,810 track-edges: missed | run 19 |
| setup, hold, routing, DRC, LVS, IR drop | sign-off | not run: the design has not been routed | |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30, 16 of 20: missed | signoff --only mutants |
| coverage | 90% of lines and branches | not measured yet | |

## Closed and open

Closed: the specification, interface, review table and integration notes; the reference model and its tests; every RTL unit at full size; the testbench (eight runs, passing in sign-off's bench check); constraints for both modes; the flow through synthesis, floorplan, power grid, scan insertion, placement and global route; the floorplan study and the choice of floorplan; the four-state reset check and the scan flush.

Open: global routing overflows at the 52% outline, so the clock tree, detailed routing, GDS, the views and sign-off proper are not reached; the per-region density limit is missed; the mutant bar is missed; coverage is not measured. Each miss stands in signoff/pending with its figure. The design is not signed off.

## Running

The test command, which CI runs through .ci/run, is

    make ci

It runs the model's tests, checks that the bench's data files match their generator, runs `signoff run signoff/ftdmx.toml --only lock,design,bench,mutants`, synthesizes, places and globally routes the block at full size, runs `signoff run --early` on the placed DEF and holds the placed design to the floorplan and scan targets (scripts/check_floorplan.py). Single stages are `make synth`, `make floorplan`, `make place`, `make groute`, `make early`, `make check-floorplan` and `make pictures`, with `REV=A` or `REV=B`. `make xcheck` and `make scan-flush` run the four-state reset check and the scan flush.

The project needs the installed sign-off command `signoff` and the tools named in tools/README.rst, which also says which tool runs each step. The PDK is sky130A under $PDK_ROOT. build/ is a link to a folder outside the checkout and is never committed.
