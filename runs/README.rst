Runs
====

Every layout run of ftdmx so far, with its figures. Runs 02 to 13 share one netlist (47,449 cells, 536,467 um2 with scan flops) and the flow as it then stood, and differ only in the settings named. Run 01 is the first placement of turned banks, on an earlier netlist of 47,348 cells. Runs 14 to 18 are probes of placement settings, made with scratch scripts on a netlist of 47,510 cells, and are not rebuilt by make. Runs 19 and 20 were the default build (``CANDIDATE=columns``, ``REV=A`` or ``REV=B``) with the settings of runs 08 and 09.

Runs 21 to 34 use the present netlist (47,491 cells, 533,136 um2 with scan flops) and the present constraints, in which the cells keep their own 1.5 ns slew limit, read from a copy without the slew limit on the SRAM pins (outline_sweep.rst). Runs 21 and 34 are the default build at rev A and rev B, and run 21 is the only run taken through the clock tree and routing. Runs 22 to 30 and 33 change only the settings named, and probes 31 and 32 were made with a scratch change to the floorplan script. Rev B was run only for the default build.

Runs 35 to 39 place the plan's three bands (bands.rst) with the same netlist, constraints and placement settings. Their outline is the smallest that the outer rows fit, at 31% and 33.98% utilization, and run 39 is a taller probe at an aspect of 1.5.

Runs 01 to 20 and 22 to 39 stop at placement with ideal clocks, so hold is not timed there and there are no detailed routes to check for DRC. Slack is setup slack at ss_100C_1v60 with 5% OCV and 0.29 ns of uncertainty, at placement. Run 21 gives hold at ff_n40C_1v95 after the clock tree, and the count of violations that the detailed router left. Overflow is the global router's total over met1 to met4, in track-edges, with the capacity adjustments of flow/place.mk. Density is cell and tap area over row area in each region between the macros, as scripts/check_floorplan.py reports it. Cell area is every standard cell and tap at placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout and settings
     - Rev
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Density
     - Cell area (um2)
   * - 01
     - columns, halos 20/10 um, turned banks off the grid
     - A
     - placed
     - -8.854
     - -488.161
     - not run
     - not recorded
     - not run
     - 89 to 100%
     - 608,157
   * - 02
     - ring, aspect 1.6, halos 20/10 um
     - A
     - global route
     - -20.308
     - -1751.013
     - not run
     - 426,900
     - not run
     - 82 to 100%
     - 617,131
   * - 03
     - ring, aspect 1.6, halos 20/10 um
     - B
     - failed in legalization
     - 
     - 
     - not run
     - 
     - not run
     - 
     - 
   * - 04
     - columns, aspect 1.5, halos 20/10 um
     - A
     - global route
     - -5.325
     - -728.050
     - not run
     - 361,781
     - not run
     - 62 to 98%
     - 611,305
   * - 05
     - columns, aspect 1.5, halos 20/10 um
     - B
     - failed in legalization
     - 
     - 
     - not run
     - 
     - not run
     - 
     - 
   * - 06
     - ring, aspect 1.6, halos 10/5 um
     - A
     - global route
     - 0.587
     - 0.000
     - not run
     - 346,774
     - not run
     - 66 to 88%
     - 670,113
   * - 07
     - ring, aspect 1.6, halos 10/5 um
     - B
     - global route
     - 0.440
     - 0.000
     - not run
     - 350,319
     - not run
     - 72 to 96%
     - 646,627
   * - 08
     - columns, aspect 1.5, halos 10/5 um (chosen)
     - A
     - global route
     - 0.377
     - 0.000
     - not run
     - 277,951
     - not run
     - 56 to 85%
     - 663,175
   * - 09
     - columns, aspect 1.5, halos 10/5 um (chosen)
     - B
     - global route
     - 0.367
     - 0.000
     - not run
     - 296,605
     - not run
     - 61 to 93%
     - 661,516
   * - 10
     - columns, aspect 1.6, halos 10/5 um
     - A
     - global route
     - 0.560
     - 0.000
     - not run
     - 303,395
     - not run
     - 57 to 82%
     - 667,858
   * - 11
     - ring, aspect 1.5, halos 10/5 um
     - A
     - global route
     - 0.139
     - 0.000
     - not run
     - 342,010
     - not run
     - 67 to 84%
     - 669,837
   * - 12
     - as 08, with a 1.5 ns slew bound in place of 0.75 ns (trial constraints)
     - A
     - global route
     - 0.513
     - 0.000
     - not run
     - 269,451
     - not run
     - 52 to 74%
     - 605,076
   * - 13
     - as 08, at 35% utilization in place of 52% (trial outline)
     - A
     - global route
     - 0.496
     - 0.000
     - not run
     - 256,923
     - not run
     - 37 to 75%
     - 708,643
   * - 14
     - probe: ring as 06 but halos 5/2 um, 1.5 ns slew bound and target density 0.80
     - A
     - global route
     - 0.353
     - 0.000
     - not run
     - not recorded
     - not run
     - not recorded
     - 599,523
   * - 15
     - probe: as 14 with target density 0.92
     - A
     - global route
     - -2.304
     - -6.469
     - not run
     - not recorded
     - not run
     - not recorded
     - 597,212
   * - 16
     - probe: columns with routability-driven placement
     - A
     - global route
     - -4.465
     - not recorded
     - not run
     - 313,557
     - not run
     - not recorded
     - 670,829
   * - 17
     - probe: columns with a 30% density limit over the middle gap
     - A
     - failed in legalization
     - 
     - 
     - not run
     - 
     - not run
     - 
     - 
   * - 18
     - probe: the netlist in one 1 mm2 block beside the macros, no repair
     - 
     - global route
     - -2.049
     - not recorded
     - not run
     - 15,098
     - not run
     - not recorded
     - 582,366
   * - 19
     - columns as 08, latest netlist (47,564 cells), the default build
     - A
     - global route
     - 0.589
     - 0.000
     - not run
     - 293,810
     - not run
     - 57 to 82%
     - 669,523
   * - 20
     - columns as 09, latest netlist, the default build
     - B
     - global route
     - 0.218
     - 0.000
     - not run
     - 294,193
     - not run
     - 59 to 92%
     - 651,206
   * - 21
     - columns at 52%, the default build, to the clock tree and routing
     - A
     - detailed route, not closed
     - 0.320
     - 0.000
     - +0.05 ns after the tree
     - 271,884
     - 480,347
     - 53 to 74%
     - 601,126
   * - 22
     - as 21, with compact regions (``GUIDES=1``)
     - A
     - global route
     - -4.001
     - -62.621
     - not run
     - 925,614
     - not run
     - not recorded
     - 665,776
   * - 23
     - as 22, at 40% utilization
     - A
     - global route
     - 0.488
     - 0.000
     - not run
     - 548,729
     - not run
     - not recorded
     - 630,182
   * - 24
     - as 22, at 35% utilization
     - A
     - global route
     - 0.342
     - 0.000
     - not run
     - 457,542
     - not run
     - not recorded
     - 622,812
   * - 25
     - as 22, at 30% utilization
     - A
     - global route
     - 0.590
     - 0.000
     - not run
     - 385,795
     - not run
     - not recorded
     - 627,288
   * - 26
     - as 21, at 40% utilization
     - A
     - global route
     - 0.542
     - 0.000
     - not run
     - 217,897
     - not run
     - not recorded
     - 602,008
   * - 27
     - as 21, at 30% utilization
     - A
     - global route
     - 0.279
     - 0.000
     - not run
     - 166,163
     - not run
     - not recorded
     - 620,009
   * - 28
     - as 21, at 25% utilization
     - A
     - global route
     - 0.567
     - 0.000
     - not run
     - 102,114
     - not run
     - not recorded
     - 623,372
   * - 29
     - as 21, at 20% utilization
     - A
     - global route
     - 0.539
     - 0.000
     - not run
     - 75,663
     - not run
     - not recorded
     - 628,606
   * - 30
     - as 21, at 15% utilization
     - A
     - global route
     - 0.574
     - 0.000
     - not run
     - 27,564
     - not run
     - not recorded
     - 639,025
   * - 31
     - probe: as 21, with a soft blockage over the table column
     - A
     - global route
     - -5.105
     - -251.289
     - not run
     - 421,473
     - not run
     - not recorded
     - 603,433
   * - 32
     - probe: as 31, at 40% utilization
     - A
     - global route
     - 0.337
     - 0.000
     - not run
     - 275,294
     - not run
     - not recorded
     - 610,995
   * - 33
     - as 21, with ``STRIP_END=7.9``, which gives the middle gap its previous 187.3 um
     - A
     - global route
     - 0.533
     - 0.000
     - not run
     - 273,504
     - not run
     - not recorded
     - not recorded
   * - 34
     - columns at 57%, the default build at rev B
     - B
     - global route
     - 0.292
     - 0.000
     - not run
     - 315,361
     - not run
     - not recorded
     - 598,209
   * - 35
     - bands at 31%, aspect 1.6, equal row gaps of 57.7 um
     - A
     - global route
     - 0.419
     - 0.000
     - not run
     - 132,046
     - not run
     - 1.8 to 65.9%
     - 606,983
   * - 36
     - as 35, with a target density of 0.45 in place of 0.62
     - A
     - global route
     - 0.546
     - 0.000
     - not run
     - 162,480
     - not run
     - 24.2 to 48.8%
     - 627,639
   * - 37
     - as 35, with row gaps of 43.6, 87.2 and 43.6 um (``ROW_GAP_WEIGHTS``)
     - A
     - global route
     - 0.435
     - 0.000
     - not run
     - 116,726
     - not run
     - 1.8 to 61.3%
     - 603,212
   * - 38
     - as 37, at 33.98%
     - B
     - global route
     - 0.586
     - 0.000
     - not run
     - 125,724
     - not run
     - 1.9 to 61.9%
     - 606,960
   * - 39
     - probe: as 37, at 26.4% and an aspect of 1.5
     - A
     - global route
     - 0.551
     - 0.000
     - not run
     - 70,675
     - not run
     - 1.8 to 65.5%
     - 611,445
   * - 40
     - as 21, global route again on the same placement with guides written, for the wire by net class (routing_demand.rst)
     - A
     - global route
     - 0.320
     - 0.000
     - not run
     - 270,898
     - not run
     - not recorded
     - 601,126
   * - 41
     - probe: as 40, with the SRAM read and write data registers held in 24 um regions beside their macros' pins
     - A
     - global route
     - 0.203
     - 0.000
     - not run
     - 278,580
     - not run
     - not recorded
     - 598,663

Each study run took about 1 s of floorplan, 17 to 80 s of placement (the longest with the plan's halos) and 5 to 11 s of global routing, on four threads with two runs side by side. Runs 21 to 35 ran one at a time on eight threads, and runs 36 to 39 two at a time on four threads each. The default build takes about 5 s of synthesis, 1 s of floorplan, 16 to 25 s of placement, 5 s of global routing, 42 s of clock tree and 130 s of routing, and runs 22 and 31 took 70 to 77 s of placement.

Records of the runs that decided something:

- turned_sram_grid.rst: the turned banks' supply pins and the met5 strap lattice that joins them (run 01 and the grid of every later run)
- halos.rst: the plan's halos against 10 um along pins and 5 um elsewhere (runs 01 to 09)
- candidates.rst: ring against columns at both outlines, and the aspect (runs 06 to 11)
- placement_repair.rst: a second repair after legalization (run 08)
- overflow.rst: why no run routes, and what was tried (runs 08, 12, 13)
- compact_regions.rst: the third attempt at 52%, with each unit held in a compact region during global placement (runs 21 to 25)
- outline_sweep.rst: the columns floorplan from 40% down to 15% utilization, none of which routes, and the default kept at 52% (runs 21, 26 to 33)
- clock_tree_route.rst: the clock tree, antenna repair and detailed routing of the default build (run 21)
- bands.rst: the plan's three bands at the smallest outline that the outer rows fit, which does not route either (runs 35 to 39)
- routing_demand.rst: the wire of run 21 by net class, and register regions beside the SRAMs (runs 40, 41)
- signoff_first.rst: the first whole sign-off run, on run 21's flow taken to GDS
- mutants.rst: the mutation runs, the simulator's part-select fault and the tests that answered the survivors

The pictures columns_a_place.png (run 19), ring_a_place.png (run 06) and bands_a_place.png (run 37) are the place.png that ``make pictures`` draws (flow/draw.tcl). Run 21 is rebuilt with ``make cts route``. A run of the study is rebuilt with, for example, ``make BUILD=build/study/ring CANDIDATE=ring ASPECT=1.6 REV=A place groute``, with ``HALO_PIN=20 HALO=10`` for the plan's halos, ``UTIL_A=35`` for run 13, and ``LAYOUT_SDC`` naming a copy of constraints/func.sdc with ``set_max_transition 1.5`` for run 12. Run 37 is rebuilt with ``make BUILD=build/bands CANDIDATE=bands ASPECT=1.6 UTIL_A=31 UTIL_B=33.98 place groute``.
