Runs
====

Every layout run of ftdmx so far, with its figures. Runs 01 to 41 belong to the first revision of the plan, in which a crossbar joined every lane to every bank. Their RTL and floorplan scripts were replaced by the bank-pair tiles, so they are rebuilt from commit a00b4dd and are kept here for their results. Runs 42 on are the tiles, in the second table.

Crossbar design
---------------

Runs 02 to 13 share one netlist (47,449 cells, 536,467 um2 with scan flops) and the flow as it then stood, and differ only in the settings named. Run 01 is the first placement of turned banks, on an earlier netlist of 47,348 cells. Runs 14 to 18 are probes of placement settings, made with scratch scripts on a netlist of 47,510 cells, and are not rebuilt by make. Runs 19 and 20 were the default build (``CANDIDATE=columns``, ``REV=A`` or ``REV=B``) with the settings of runs 08 and 09.

Runs 21 to 34 use the netlist of 47,491 cells (533,136 um2 with scan flops), in which the cells keep their own 1.5 ns slew limit, read from a copy without the slew limit on the SRAM pins (outline_sweep.rst). Runs 21 and 34 are the default build at rev A and rev B, and run 21 is the only run taken through the clock tree and routing. Runs 22 to 30 and 33 change only the settings named, and probes 31 and 32 were made with a scratch change to the floorplan script. Rev B was run only for the default build.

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

Records of the crossbar runs that decided something:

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

The pictures columns_a_place.png (run 19), ring_a_place.png (run 06) and bands_a_place.png (run 37) are the place.png that ``make pictures`` draws (flow/draw.tcl). Run 21 is rebuilt with ``make cts route``. A run of the study is rebuilt with, for example, ``make BUILD=build/study/ring CANDIDATE=ring ASPECT=1.6 REV=A place groute``, with ``HALO_PIN=20 HALO=10`` for the plan's halos, ``UTIL_A=35`` for run 13, and ``LAYOUT_SDC`` naming a copy of constraints/func.sdc with ``set_max_transition 1.5`` for run 12. Run 37 is rebuilt with ``make BUILD=build/bands CANDIDATE=bands ASPECT=1.6 UTIL_A=31 UTIL_B=33.98 place groute``.

Bank-pair tiles
---------------

Runs 42 to 62 are the floorplan study of the tiles (tiles_study.rst), on a netlist synthesized from the tile RTL just before it was committed (43,966 cells, 514,948 um2 with scan flops), while the scripts were being written. Runs 71 on use the committed RTL (44,285 cells, 516,553 um2 with scan flops) and the committed scripts, and runs 73 and 74 are the chosen arrangement at the specification's outlines. Slack is setup slack at ss_100C_1v60 at placement, as above. TNS is taken from the placement logs of runs 87 and 88, is 0.000 wherever the placement slack is positive, and was not recorded for runs 45, 51, 53, 73 and 78. From run 54 on, "check" is the router's routability check of the placement (``make routability``), with the violations of its first detailed pass. Hold of runs 71 and 72 is from the flow's own extraction in the route report stage, which reads 0.5 to 1.2 ns more setup slack than sign-off's extraction does (signoff_tiles.rst); from run 75 on it is sign-off's, at ss, tt and ff. Cell area is every standard cell and tap at placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout and settings
     - Rev, UTIL_A / UTIL_B (%)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 42
     - columns, tile regions
     - A, 52 / 57
     - failed in placement: the tile regions need 105% of their rows
     - 
     - 
     - not run
     - 
     - not run
     - 
   * - 43
     - columns
     - A, 52 / 57
     - global route
     - 0.553
     - 0.000
     - not run
     - 158,946
     - not run
     - 571,370
   * - 44
     - quadrants
     - A, 52 / 57
     - global route
     - 0.640
     - 0.000
     - not run
     - 130,883
     - not run
     - 567,799
   * - 45
     - columns
     - B, 52 / 57
     - global route
     - -0.990
     - not recorded
     - not run
     - 241,993
     - not run
     - 588,997
   * - 46
     - columns, tile regions
     - A, 40 / 43.85
     - global route
     - 0.440
     - 0.000
     - not run
     - 132,591
     - not run
     - 574,589
   * - 47
     - quadrants, tile regions
     - A, 34 / 37.27
     - global route
     - 0.384
     - 0.000
     - not run
     - 70,664
     - not run
     - 573,986
   * - 48
     - quadrants, tile regions
     - A, 30 / 32.88
     - global route
     - 0.847
     - 0.000
     - not run
     - 46,533
     - not run
     - 578,722
   * - 49
     - as 48, rescale table low
     - A, 30 / 32.88
     - detailed route, rested after three rounds
     - 0.425
     - 0.000
     - not run
     - 39,637
     - 18,863
     - 578,162
   * - 50
     - as 49, columns
     - A, 30 / 32.88
     - global route
     - 0.416
     - 0.000
     - not run
     - 60,272
     - not run
     - 581,737
   * - 51
     - as 49, table column at the west edge
     - A, 30 / 32.88
     - global route
     - -20.689
     - not recorded
     - not run
     - 835,193
     - not run
     - 650,482
   * - 52
     - as 49, tiles held to the passage
     - A, 30 / 32.88
     - global route
     - 0.321
     - 0.000
     - not run
     - 54,801
     - not run
     - 576,313
   * - 53
     - as 49, soft blockages at the channel mouths
     - A, 30 / 32.88
     - check: too full to try
     - -3.030
     - not recorded
     - not run
     - 289,881
     - not run
     - 615,312
   * - 54
     - as 53, no tile regions
     - A, 30 / 32.88
     - detailed route, stopped after six rounds
     - 0.527
     - 0.000
     - not run
     - 29,334
     - 931 (check 4,288)
     - 578,694
   * - 55
     - as 54
     - B, 30 / 32.88
     - check
     - 0.628
     - 0.000
     - not run
     - 47,755
     - check 106,977
     - 573,051
   * - 56
     - as 54, rescale table and copy 0 in a bottom stack
     - A, 30 / 32.88
     - detailed route, stopped after ten rounds
     - 0.496
     - 0.000
     - not run
     - 28,622
     - 670 (check 14,808)
     - 580,072
   * - 57
     - as 56
     - B, 30 / 32.88
     - check
     - 0.515
     - 0.000
     - not run
     - 53,300
     - check 61,368
     - 586,150
   * - 58
     - as 57, south pins in four mouths
     - B, 30 / 32.88
     - check
     - 0.342
     - 0.000
     - not run
     - 49,002
     - check 102,284
     - 576,299
   * - 59
     - as 57, rescale table 40 um up, register interface region 450 um
     - B, 30 / 32.88
     - check
     - 0.556
     - 0.000
     - not run
     - 48,088
     - check 62,963
     - 598,043
   * - 60
     - as 57
     - B, 28 / 30.69
     - check
     - 0.480
     - 0.000
     - not run
     - 46,020
     - check 28,479
     - 589,367
   * - 61
     - as 59
     - B, 28 / 30.69
     - check
     - 0.557
     - 0.000
     - not run
     - 39,829
     - check 26,974
     - 584,895
   * - 62
     - as 57
     - B, 26 / 28.5
     - check
     - 0.528
     - 0.000
     - not run
     - 25,221
     - check passes
     - 583,360
   * - 71
     - as 59, the default build of commit c51ab28
     - A, 26 / 28.5
     - routed, whole sign-off run (signoff_tiles.rst)
     - 0.646
     - 0.000
     - -0.277
     - 5,403
     - 0
     - 582,587
   * - 72
     - as 71
     - B, 26 / 28.5
     - routed
     - 0.702
     - 0.000
     - -0.741
     - 19,399
     - 0
     - 584,968
   * - 73
     - as 71
     - A, 52 / 57
     - check
     - -1.745
     - not recorded
     - not run
     - 160,484
     - check 318,696
     - 570,947
   * - 74
     - as 71
     - B, 52 / 57
     - check: too full to try
     - 0.294
     - 0.000
     - not run
     - 310,073
     - not run
     - 583,694
   * - 75
     - as 71, SRAM read registers at their pins, and2_0 padded, ECO stage on the flow's extraction
     - A, 26 / 28.5
     - routed, sign-off subset
     - 0.369
     - 0.000
     - -0.024
     - not run
     - 0
     - not recorded
   * - 76
     - as 75, buffers at the ports, setup margin 0.6 ns, ECO on sign-off's parasitics, a buffer for each SRAM clock pin
     - A, 26 / 28.5
     - routed, sign-off subset passes
     - 0.884
     - 0.000
     - +0.025
     - not run
     - 0
     - not recorded
   * - 77
     - as 76, the default build of commit c0d8682
     - A, 26 / 28.5
     - SIGNOFF PASS
     - 0.884
     - 0.000
     - +0.025
     - not run
     - 0
     - 588,310
   * - 78
     - as 77, from rev A's netlist with its chains (commit a899fb7)
     - B, 26 / 28.5
     - whole sign-off: frozen, electrical and clocks fail
     - not recorded
     - not recorded
     - +0.052
     - not run
     - 0
     - 612,440
   * - 79
     - as 77, clock leaves of 16 registers within 50 um
     - A, 26 / 28.5
     - routed; reverted
     - 0.884
     - 0.000
     - -0.053
     - not run
     - 0
     - not recorded
   * - 80
     - as 77, the ECO's last repair with a 20% margin
     - A, 26 / 28.5
     - sign-off electrical fails; reverted
     - 0.884
     - 0.000
     - +0.024
     - not run
     - 0
     - not recorded
   * - 81
     - as 78, the router keeps the frozen logic, a second ECO route
     - B, 26 / 28.5
     - SIGNOFF OPEN: setup -0.208 ns, slew and load at repair buffers (signoff_revb.rst)
     - 0.822
     - 0.000
     - +0.015
     - not run
     - 0
     - 605,270
   * - 82
     - as 77, two ECO rounds (commit 654c9cc)
     - A, 26 / 28.5
     - SIGNOFF PASS, 30 checks (signoff_revb.rst)
     - 0.884
     - 0.000
     - +0.066
     - not run
     - 0
     - 588,990
   * - 83
     - as 81, two ECO rounds (commit 654c9cc)
     - B, 26 / 28.5
     - SIGNOFF OPEN: setup -0.210 ns, 9 slew and 2 load misses (signoff_revb.rst)
     - 0.822
     - 0.000
     - +0.048
     - not run
     - 0
     - 607,020
   * - 84
     - as 83, upper banks 13.8 um lower (NORTH_CHANNEL_B)
     - B, 26 / 28.5
     - detailed route held near 600 violations; stopped
     - 0.766
     - 0.000
     - not run
     - not run
     - not run
     - not recorded
   * - 85
     - as 83, 120 um keepout at the channels' north ends (NORTH_KEEPOUT_B)
     - B, 26 / 28.5
     - ECO: setup -0.114 ns, 4 router and 88 antenna violations; reverted
     - 0.634
     - 0.000
     - +0.053
     - not run
     - 4
     - not recorded
   * - 86
     - as 85, a higher price of area in the ECO's setup repair
     - B, 26 / 28.5
     - first ECO round no better (-0.152 ns); stopped; reverted
     - 0.634
     - 0.000
     - not run
     - not run
     - not run
     - not recorded
   * - 89
     - as 83, a buffer in the passage on each of 18 nets led around a bank, ahead of the second ECO round
     - B, 26 / 28.5
     - second round's repair ended at -0.157 ns with 951 buffers; stopped before the route; reverted
     - 0.822
     - 0.000
     - not run
     - not run
     - not run
     - not recorded
   * - 87
     - ``make signoff`` from a clean checkout of commit af974d4, rev A
     - A, 26 / 28.5
     - SIGNOFF PASS, 30 checks; final DEF equal to run 82's
     - 0.884
     - 0.000
     - +0.066
     - not run
     - 0
     - 588,990
   * - 88
     - the same ``make signoff``, rev B
     - B, 26 / 28.5
     - SIGNOFF OPEN, 29 checks (setup -0.210 ns, 9 slew and 2 load misses); final DEF equal to run 83's; pins 0 differences
     - 0.822
     - 0.000
     - +0.048
     - not run
     - 0
     - 607,020
   * - 90
     - as 88, rev B's placement from rev A's global placement, then incremental global placement
     - B, 26 / 28.5
     - placed; tile 3's accumulator slice back at the channels' north ends (median 1,651 um); not kept
     - 0.674
     - 0.000
     - not run
     - not run
     - not run
     - not recorded
   * - 91
     - as 88, rev B's placement from rev A's global placement, legalized only (commit a583f04)
     - B, 26 / 28.5
     - first ECO round ended at -0.119 ns on the output FIFO's clock gates, with a tree of clkbuf cells alone; stopped
     - 0.850
     - 0.000
     - not run
     - 11,599
     - not run
     - not recorded
   * - 92
     - as 91, rev B's tree with rev A's cell families (commit 57bbabc)
     - B, 26 / 28.5
     - sign-off subset: setup -0.434 ns (1 endpoint), slew up to 2.38 ns on 4 pins, clock slew 159 ps at tt on 6 pins; 2 router shorts
     - 0.850
     - 0.000
     - +0.079
     - 11,599
     - 2
     - not recorded
   * - 93
     - as 92, nets in violation routed again at the end of each ECO route (commit a847fbe)
     - B, 26 / 28.5
     - sign-off subset: setup -2.236 ns, slew up to 10.1 ns on 12 pins, clock slew 161 ps on 8 pins
     - 0.850
     - 0.000
     - +0.079
     - 11,599
     - 0
     - not recorded
   * - 94
     - as 93, a third ECO round
     - B, 26 / 28.5
     - sign-off subset: setup -3.290 ns at an output, slew up to 5.17 ns on 8 pins, clock slew 161 ps on 8 pins
     - 0.850
     - 0.000
     - +0.079
     - 11,599
     - 0
     - not recorded
   * - 95
     - as 94, a clock buffer in each ECO round for register clock pins over 0.21 ns at ss, and the ECO's route adjustment
     - A, 26 / 28.5
     - sign-off subset: port skew 0.87 ns on 20 port registers, clock slew 460 ps on 55 pins; reverted
     - 0.884
     - 0.000
     - +0.065
     - not run
     - 0
     - not recorded
   * - 96
     - as 94, rev B's clock leaves at most 300 um, the ECO's route adjustment 0.2 0.15 0 0 (commits 73c438e, 375e6f7)
     - B, 26 / 28.5
     - whole sign-off: setup and clocks met; slew 2.76 ns on 2 pins and 1,207 fF on 1, all on one clock net led round bank 6
     - 0.850
     - 0.000
     - +0.068
     - 11,599
     - 0
     - 589,370
   * - 97
     - as 96, rev A
     - A, 26 / 28.5
     - whole sign-off: SIGNOFF OPEN, only the die-area goal open
     - 0.884
     - 0.000
     - +0.060
     - 5,033
     - 0
     - 589,210
   * - 98
     - ``make REV=A signoff-revision`` from a clean checkout of commit 91be552
     - A, 26 / 28.5
     - SIGNOFF OPEN, 29 checks; only the die-area goal open; final DEF equal to run 97's
     - 0.884
     - 0.000
     - +0.060
     - 5,033
     - 0
     - 589,210
   * - 99
     - ``make REV=B signoff-revision`` beside it, then ``make pin-compare``
     - B, 26 / 28.5
     - every check met but the die-area goal, after its two pending rows went (runs/signoff_revb.rst); setup +0.474 ns; pins 0 differences
     - 0.850
     - 0.000
     - +0.068
     - 11,599
     - 0
     - 589,513
   * - 100
     - today's flow, ``UTIL_A=26``, the specification's strip in rev B
     - A, 26 / 27.3
     - check
     - 1.171
     - 0.000
     - not run
     - 4,063
     - passes, no violation in its first pass
     - 601,671
   * - 101
     - as 100
     - B, 26 / 27.3
     - check
     - 0.870
     - 0.000
     - not run
     - 7,016
     - passes, no violation in its first pass
     - 599,398
   * - 102
     - as 100, ``UTIL_A=27``
     - A, 27 / 28.4
     - check
     - 1.147
     - 0.000
     - not run
     - 5,508
     - passes, no violation in its first pass
     - 594,962
   * - 103
     - as 102
     - B, 27 / 28.4
     - check
     - 0.889
     - 0.000
     - not run
     - 9,904
     - passes, no violation in its first pass
     - 592,172
   * - 104
     - as 100, ``UTIL_A=28``
     - A, 28 / 29.5
     - check; routed, 0 violations
     - 0.826
     - 0.000
     - not run
     - 8,701
     - passes, 2,318 violations in its first pass
     - 586,987
   * - 105
     - as 104
     - B, 28 / 29.5
     - check; detailed route left 438 violations after 14 passes, stopped
     - 0.877
     - 0.000
     - not run
     - 14,890
     - passes, 3,402 violations in its first pass
     - 593,755
   * - 106
     - as 100, ``UTIL_A=30``
     - A, 30 / 31.8
     - check
     - 0.726
     - 0.000
     - not run
     - 19,740
     - passes, 3,794 violations in its first pass
     - 591,448
   * - 107
     - as 106
     - B, 30 / 31.8
     - check
     - 0.784
     - 0.000
     - not run
     - 32,094
     - fails, 18,415 violations in its first pass
     - 587,023
   * - 108
     - as 100, ``UTIL_A=34``
     - A, 34 / 36.2
     - check
     - 1.095
     - 0.000
     - not run
     - 32,056
     - fails, 73,480 violations in its first pass
     - 589,221
   * - 109
     - as 108
     - B, 34 / 36.2
     - check
     - 0.830
     - 0.000
     - not run
     - 48,512
     - fails, 115,282 violations in its first pass
     - 586,545
   * - 110
     - as 106, ``COLUMN_GAP_WEIGHTS="3 2 2 3"``
     - A, 30 / 31.8
     - check
     - 0.892
     - 0.000
     - not run
     - 18,324
     - passes, 3,832 violations in its first pass
     - 591,735
   * - 111
     - as 110
     - B, 30 / 31.8
     - check
     - 0.870
     - 0.000
     - not run
     - 29,585
     - fails, 20,128 violations in its first pass
     - 592,068
   * - 112
     - as 110, ``UTIL_A=34``
     - A, 34 / 36.2
     - floorplan stops: 74 south pins need 67.2 um in a narrower mouth
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - 113
     - as 110, ``HALO_PIN=6 HALO=3``
     - A, 30 / 31.8
     - check
     - 1.092
     - 0.000
     - not run
     - 17,623
     - passes, 5,022 violations in its first pass
     - 601,516
   * - 114
     - as 113
     - B, 30 / 31.8
     - check
     - 0.829
     - 0.000
     - not run
     - 28,479
     - fails, 23,449 violations in its first pass
     - 587,395
   * - 115
     - as 113, ``UTIL_A=34``
     - A, 34 / 36.2
     - floorplan stops, as run 112
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - 116
     - as 106, ``RESCALE_SOUTH=20 RESCALE_GAP=20``
     - A, 30 / 31.8
     - check
     - 0.944
     - 0.000
     - not run
     - 23,143
     - fails, 7,689 violations in its first pass
     - 593,501
   * - 117
     - as 116
     - B, 30 / 31.8
     - check
     - 0.842
     - 0.000
     - not run
     - 34,621
     - fails, 21,081 violations in its first pass
     - 594,921
   * - 118
     - as 106, ``PIN_BAND_ALIGN=top``
     - A, 30 / 31.8
     - check
     - 1.147
     - 0.000
     - not run
     - 20,927
     - passes, 4,023 violations in its first pass
     - 606,294
   * - 119
     - as 118
     - B, 30 / 31.8
     - check
     - 0.765
     - 0.000
     - not run
     - 30,259
     - fails, 24,605 violations in its first pass
     - 586,542
   * - 120
     - as 116, ``PIN_BAND_ALIGN=top``
     - A, 30 / 31.8
     - check
     - 1.099
     - 0.000
     - not run
     - 23,966
     - fails, 7,093 violations in its first pass
     - 601,985
   * - 121
     - as 120
     - B, 30 / 31.8
     - check
     - 0.770
     - 0.000
     - not run
     - 31,394
     - fails, 25,700 violations in its first pass
     - 601,039
   * - 122
     - as 120, ``UTIL_A=28``
     - A, 28 / 29.5
     - check
     - 1.029
     - 0.000
     - not run
     - 15,384
     - passes, 3,053 violations in its first pass
     - 600,981
   * - 123
     - as 122
     - B, 28 / 29.5
     - check
     - 0.800
     - 0.000
     - not run
     - 17,575
     - fails, 18,045 violations in its first pass
     - 594,462
   * - 124
     - as 106, ``PORT0_FACING=edge EDGE_CHANNEL=60 COLUMN_GAP_WEIGHTS="4 3 3 4"``
     - A, 30 / 31.8
     - check
     - 0.888
     - 0.000
     - not run
     - 32,824
     - passes, 15,409 violations in its first pass
     - 596,340
   * - 125
     - as 124
     - B, 30 / 31.8
     - placement stops: a cell without a placed neighbour in rev A's global placement
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - 126
     - as 124, ``UTIL_A=28``, three threads
     - A, 28 / 29.5
     - check; routed, 0 violations; ECO rounds
     - 0.688
     - 0.000
     - not run
     - 8,102
     - passes, 2,468 violations in its first pass
     - 590,666
   * - 127
     - as 126
     - B, 28 / 29.5
     - check; routed, 0 violations after 17 passes; first ECO round stopped
     - 0.778
     - 0.000
     - not run
     - 15,838
     - passes, no violation in its first pass
     - 588,240
   * - 128
     - as 124, ``UTIL_A=29``
     - A, 29 / 30.7
     - check
     - 0.937
     - 0.000
     - not run
     - 20,640
     - passes, 3,563 violations in its first pass
     - 596,227
   * - 129
     - as 128
     - B, 29 / 30.7
     - check
     - 0.823
     - 0.000
     - not run
     - 31,268
     - passes, 17,933 violations in its first pass
     - 589,142
   * - 130
     - as 128, ``RESCALE_PLACE=north``
     - A, 29 / 30.7
     - check
     - 0.780
     - 0.000
     - not run
     - 22,020
     - passes, 4,022 violations in its first pass
     - 598,346
   * - 131
     - as 130
     - B, 29 / 30.7
     - check
     - 0.920
     - 0.000
     - not run
     - 30,205
     - passes, 17,104 violations in its first pass
     - 593,347
   * - 132
     - as 130, ``UTIL_A=30``
     - A, 30 / 31.8
     - check
     - 1.167
     - 0.000
     - not run
     - 27,660
     - passes, 18,603 violations in its first pass
     - 596,396
   * - 133
     - as 132
     - B, 30 / 31.8
     - placement stops, as run 125
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - 134
     - ``make REV=A signoff-revision`` from a clean checkout of commit 9615a30 (as 126)
     - A, 28 / 29.5
     - SIGNOFF FAIL, 26 checks pass; failed antenna (5 nets), clocks (port skew 1.13 ns at ss) and record
     - 0.688
     - 0.000
     - +0.076
     - not run
     - 0
     - 590,666
   * - 135
     - ``make REV=B signoff-revision`` beside it
     - B, 28 / 29.5
     - route gate fails, setup -0.571 ns after the three ECO rounds; a fourth round gave -0.824 ns
     - 0.778
     - 0.000
     - +0.054
     - not run
     - 0
     - 588,240
   * - 136
     - as 134, rev B's tree list and 300 um leaves, antenna repair with diodes only
     - A, 28 / 29.5
     - antenna (4 nets) and clocks (port skew 0.575 ns) fail; slack and electrical pass
     - 0.688
     - 0.000
     - +0.090
     - not run
     - 0
     - 590,666
   * - 137
     - as 136 with the usual antenna repair, write registers at their pins (``PIN_REGISTERS = read write``), tree skew bounded at 0.3 ns
     - A, 28 / 29.5
     - antenna, clocks, electrical and slack pass (setup +0.566 ns)
     - 1.113
     - 0.000
     - +0.068
     - not run
     - 0
     - 596,930
   * - 138
     - as 137
     - B, 28 / 29.5
     - setup -2.055 ns, 3 pins over the slew limit and 1 over the load limit after the three ECO rounds
     - 0.781
     - 0.000
     - +0.088
     - not run
     - 0
     - 587,743
   * - 139
     - as 130, with the tree settings of 136
     - A, 29 / 30.7
     - routed, 0 violations; setup -0.955 ns before the second ECO round, stopped
     - 0.780
     - 0.000
     - not run
     - not run
     - 0
     - 598,346
   * - 140
     - as 139
     - B, 29 / 30.7
     - routed, 0 violations; setup -2.601 ns before the second ECO round, stopped
     - 0.920
     - 0.000
     - not run
     - not run
     - 0
     - 593,347
   * - 141
     - ``make REV=A signoff-revision`` from a clean checkout of commit 6319728 (as 102), then ``make pin-compare``
     - A, 27 / 28.4
     - SIGNOFF FAIL, 28 checks pass; failed record (moved figures); only the die-area goal open
     - 1.147
     - 0.000
     - +0.044
     - 5,508 (run 102)
     - 0
     - 594,962
   * - 142
     - ``make REV=B signoff-revision`` beside it
     - B, 27 / 28.4
     - SIGNOFF FAIL, 29 checks pass; failed record (moved figures); only the die-area goal open; pins 0 differences
     - 0.889
     - 0.000
     - +0.072
     - 9,904 (run 103)
     - 0
     - 592,172
   * - 143
     - ``make REV=A signoff-revision`` from a clean checkout of commit 652c2cf (as 141, ``UTIL_A=27.5``)
     - A, 27.5 / 29.0
     - SIGNOFF FAIL, 28 checks pass; failed record (moved figures); only the die-area goal open
     - 0.841
     - 0.000
     - +0.042
     - not run
     - 0
     - 594,808
   * - 144
     - ``make REV=B signoff-revision`` beside it
     - B, 27.5 / 29.0
     - route gate fails: the last ECO round left 24 shorts and 1 spacing violation, and 78 nets over the antenna ratios; setup +0.327 ns
     - 0.847
     - 0.000
     - +0.049
     - not run
     - 25
     - 595,612
   * - 145
     - ``signoff run signoff/ftdmx_eco.toml --only lock,design,bench,mutants,coverage``, the output FIFO ECO's patched RTL and bench (runs/eco_fifo.rst)
     - A, 27 / 28.4
     - 5 checks pass; frame time 4,635 cycles at four lanes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 146 to 161
     - the output FIFO ECO's edit of release 1.2's routed databases, one change a run (runs/eco_fifo.rst)
     - A and B, 27 / 28.4
     - rev A routed clean from run 148 on, setup at ss -5.583 ns (run 150) to -0.533 ns after one round (run 160); rev B 116 to 1,778 router violations
     - -0.533 (run 160)
     - -8.0 (run 160, round's estimate)
     - +0.045 (run 160)
     - not run
     - 0 (A), 190 (B)
     - not run
   * - 162
     - ``signoff run signoff/ftdmx_eco.toml`` on rev A after the output FIFO ECO (run 160's edit, two ECO rounds, antenna and fill), runs/eco_fifo.rst
     - A, 27 / 28.4
     - SIGNOFF FAIL, 25 checks pass; failed frozen (its list), slack, clocks (549 ps on the new entry's branch), electrical, goals, record
     - -0.236
     - -3.621
     - +0.041
     - not run
     - 0
     - 618,946
   * - 163
     - ``signoff run signoff/ftdmx_eco.toml --only frozen`` on run 162's layout with the corrected frozen table
     - A, 27 / 28.4
     - frozen passes, 6 of 6 items
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 164
     - ``signoff run signoff/ftdmx_eco.toml --only slack,power,placement,routing --record`` on run 162's layout
     - A, 27 / 28.4
     - eight figures written to runs/signoff.csv; slack fails as in run 162
     - -0.236
     - -3.621
     - +0.041
     - not run
     - 0
     - 618,946
   * - 165
     - the ECO's edit with the split's muxes as three nand2, the new registers and copied clock branch held on their templates, two rounds (runs/eco_fifo.rst)
     - A, 27 / 28.4
     - clock slew at tt of the new flops 131 ps; setup after one round -1.164 ns on sign-off's parasitics; stopped
     - -1.164 (round 1)
     - not run
     - not run
     - not run
     - 0
     - not run
   * - 166, 167
     - as 165 on rev B, then a whole route of its edit by hand
     - B, 27 / 28.4
     - 551 router violations after ten calls; the whole route 104 after two calls
     - not run
     - not run
     - not run
     - not run
     - 551, 104
     - not run
   * - 168
     - ``signoff run signoff/ftdmx_eco.toml --only lock,design,bench,mutants,coverage`` on the revised RTL patch
     - A, 27 / 28.4
     - 5 checks pass; frame time 4,635 cycles at four lanes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 169
     - ``make REV=A eco-layout``: the revised patch, edit and two rounds
     - A, 27 / 28.4
     - routed clean; route gate passes on sign-off's parasitics; scan flush and four-state reset check pass
     - +0.113
     - 0.000
     - +0.045
     - not run
     - 0
     - not run
   * - 170
     - ``make REV=B eco-layout``: the revised patch, the edit's whole route, room beside new cells, two rounds with incremental routes
     - B, 27 / 28.4
     - the edit routed clean; the rounds left 25 and 22 router violations
     - -0.110 (round 1)
     - not run
     - not run
     - not run
     - 22
     - not run
   * - 171, 172
     - rev B's rounds with whole routes (172 also with room beside the rounds' cells and hold repaired just under 0)
     - B, 27 / 28.4
     - 27 and 25 router violations after the first round; stopped
     - not run
     - not run
     - not run
     - not run
     - 27, 25
     - not run
   * - 173
     - ``signoff run signoff/ftdmx_eco.toml`` on run 169's layout
     - A, 27 / 28.4
     - SIGNOFF FAIL, 26 checks pass; slack and clocks met (stale pending rows), one net over slew and load, goals error on a formula name
     - +0.125
     - 0.000
     - +0.042
     - not run
     - 0
     - 619,858
   * - 174
     - a third round of every repair, slew and load at 10% margin (sign-off stopped after timing)
     - A, 27 / 28.4
     - setup -0.078 ns on a lane's path, 4 slew pins and 2 loads over; not kept
     - -0.078
     - -0.222
     - not run
     - not run
     - 0
     - not run
   * - 175
     - ``signoff run signoff/ftdmx_eco.toml`` on rev A after the ECO with the third round on slew and load alone (commit 558dd83)
     - A, 27 / 28.4
     - SIGNOFF FAIL, 29 checks pass; failed record; open: goals (die area, cells added 2,859, nets rerouted 10,650)
     - +0.126
     - 0.000
     - +0.042
     - not run
     - 0
     - 619,873
   * - 176
     - ``signoff run signoff/ftdmx_eco.toml --only bench,slack,power,placement,routing,exceptions,constrained,size,goals --record`` on run 175's layout
     - A, 27 / 28.4
     - figures written to runs/signoff.csv; 8 checks pass, goals open
     - +0.126
     - 0.000
     - +0.042
     - not run
     - 0
     - 619,873
   * - 177
     - ``signoff run signoff/ftdmx_b_eco.toml`` on run 170's layout
     - B, 27 / 28.4
     - SIGNOFF FAIL, 24 checks pass; failed routing, DRC, LVS (the router's shorts), antenna, electrical, goals (nets rerouted 36,565 after the whole route), record
     - +0.073
     - 0.000
     - +0.078
     - not run
     - 40
     - 599,720
   * - 178
     - ``make REV=B eco-layout`` with the committed flow: rounds with incremental routes, room beside their cells, hold just under 0
     - B, 27 / 28.4
     - the first round left 26 router violations at the same places; stopped
     - not run
     - not run
     - not run
     - not run
     - 26
     - not run
   * - 179
     - ``signoff run signoff/ftdmx_eco.toml --release`` on run 175's layout
     - A, 27 / 28.4
     - SIGNOFF FAIL, 30 checks pass (record included); failed: goals (die area, cells added, nets rerouted) alone
     - +0.126
     - 0.000
     - +0.042
     - not run
     - 0
     - 619,873
   * - 180
     - first ECO round on run 175's edit with hold repaired just under 0 and the other nets' wires held (then eco/hold_wires.tcl, now tools/eco_hold_wires.tcl), by hand
     - A, 27 / 28.4
     - 93 cells changed, 2 hold buffers; routed clean in two calls; 1,073 neighbours' wires moved
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
   * - 181
     - as run 180 without the held wires
     - A, 27 / 28.4
     - routed clean in a third call; 2,148 neighbours' wires moved
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
   * - 182
     - rev B laid out again from rev A's netlist after the ECO, seeded from rev A's final placement (commit 358e0d5)
     - B, 27 / 28.4
     - route clean; the rounds left 10 and 9 router violations, the third stopped at 32
     - +0.894 at placement
     - 0.000 at placement
     - not run
     - 22,185 tracks at the route stage
     - 9
     - not run
   * - 183
     - rev B's seeds and the spread of the patch's cells, global route of the legalized seed (no repair)
     - B, 27 / 28.4
     - placed; overflow 17,229, 16,071, 15,142 and 14,379 tracks against 9,695 for release 1.2's rev B
     - not run
     - not run
     - not run
     - 14,379 tracks (committed seed)
     - not run
     - not run
   * - 184
     - ``make signoff`` from a clean clone of commit 027e059
     - A, 27 / 28.4
     - release 1.2's rev A byte for byte; rev A's ECO routed clean; route gate failed setup -0.017 ns (the SDC read before the parasitics); stopped
     - -0.017 (flow)
     - not run
     - +0.019 (flow)
     - not run
     - 0
     - not run
   * - 185
     - rev B with the committed seed and spread (commit 36f372b's flow), eight threads
     - B, 27 / 28.4
     - route clean; the first round's two calls left 50 and 25 violations; stopped
     - +0.799 at placement
     - 0.000 at placement
     - not run
     - 20,662 tracks at the route stage
     - 25
     - not run
   * - 186
     - run 185 with the rounds' hold repaired just under 0
     - B, 27 / 28.4
     - the first round's first call stood at 48 violations at the three places; stopped
     - -0.111 before the round
     - not run
     - -0.005 before the round
     - not run
     - 48
     - not run
   * - 187
     - run 184's rev A with both rounds repairing setup to 0.2 ns
     - A, 27 / 28.4
     - route gate -0.004 ns (the SDC read before the parasitics); not kept
     - -0.004 (flow)
     - not run
     - +0.016 (flow)
     - not run
     - 0
     - not run
   * - 188
     - run 184's rev A with a third round that also repairs setup; ``signoff run --only slack,electrical,clocks``
     - A, 27 / 28.4
     - sign-off passes the three; the route gate -0.014 ns, +0.114 ns with the SDC read after the parasitics; not kept
     - +0.116
     - 0.000
     - +0.019
     - not run
     - 0
     - not run
   * - 189
     - run 186 with the other nets' wires held in the rounds, then the ECO's finish
     - B, 27 / 28.4
     - the first round's calls left 26, 20 and 19 violations; the finish stood at 23 to 31; stopped
     - not run
     - not run
     - not run
     - not run
     - 19
     - not run
   * - 190 (A)
     - ``make signoff`` from a clean clone of commit 36f372b: release 1.2's rev A, then its ECO with held wires and hold repaired just under 0
     - A, 27 / 28.4
     - routed clean; route gate, scan flush and reset check pass
     - +0.106 (flow)
     - 0.000
     - +0.019 (flow)
     - not run
     - 0
     - 616,938
   * - 190 (B)
     - the same run: rev B laid out again from rev A's netlist after the ECO, seeded and spread, release 1.2's rounds
     - B, 27 / 28.4
     - route clean; rounds left 21, 16, then 0; route gate, floorplan and scan targets, scan flush, reset check and pins pass
     - +0.405 (flow)
     - 0.000
     - +0.067 (flow)
     - 20,066 tracks at the route stage
     - 0
     - 589,622
   * - 191
     - ``signoff run signoff/ftdmx_eco.toml --release`` on run 190's rev A, after ``--record``
     - A, 27 / 28.4
     - SIGNOFF FAIL, 29 checks pass; failed: goals (die area, nets rerouted 8,036, the met row of cells added)
     - +0.108
     - 0.000
     - +0.018
     - not run
     - 0
     - 616,938
   * - 192
     - ``signoff run signoff/ftdmx_eco.toml`` in run 190's ``make signoff``, on its rev A
     - A, 27 / 28.4
     - SIGNOFF OPEN, 29 checks pass (record included); open: goals (die area, nets rerouted 8,036)
     - +0.108
     - 0.000
     - +0.018
     - not run
     - 0
     - 616,938
   * - 193
     - ``signoff run signoff/ftdmx_b_eco.toml`` in run 190's ``make signoff``, on its rev B
     - B, 27 / 28.4
     - SIGNOFF FAIL, 28 checks pass; failed: clocks (slew 162.7 ps at tt on one output FIFO leaf, now listed); open: goals (die area)
     - +0.406
     - 0.000
     - +0.067
     - not run
     - 0
     - 589,622
   * - 194
     - ``signoff run signoff/ftdmx_b_eco.toml --release`` on run 190's rev B, with the clock slew rows listed
     - B, 27 / 28.4
     - SIGNOFF FAIL, 28 checks pass; failed: clocks and goals, both listed, nothing else
     - +0.406
     - 0.000
     - +0.067
     - not run
     - 0
     - 589,622

Each run of the tiles took 1 to 2 s of floorplan, 20 to 45 s of placement, 5 to 10 s of global routing, 30 to 75 s of the routability check, about 40 s of clock tree and 70 s of routing when the layout routes (up to 10 minutes when it does not), on two to eight threads with up to three runs side by side. Rev B's seeded runs 91 to 99 took 6 to 7 minutes of routing and 11 to 13 minutes for the first ECO round, whose detailed route is most of it. Runs 98 and 99 took 58 minutes together on eight threads each: rev A's layout 10 minutes, its sign-off 21, and rev B's layout and sign-off 48, beside it. Runs 141 and 142 took 39 minutes together on eight threads each, beside other runs, rev B's route 6.5 minutes of it.

Runs 100 to 133 are the area-recovery study (area_recovery.rst) on the committed RTL with the flow of commits 51a2a43 to 73cab84: placement, global routing and the router's routability check, each rev B placed from its rev A's global placement, with the specification's strip in rev B. Their slack is at placement as above, and "check" gives the routability check's verdict and the violations of its first detailed pass. Runs 134 to 144 went through routing and the ECO rounds; their hold, and the setup named in the stage column, are sign-off's at ss and ff. Runs 141 and 142 are release 1.2, and their overflow is that of runs 102 and 103, whose placement is the same.

Records of the tiles runs:

- tiles_study.rst: the study of the tiles' floorplan, at the specification's outlines and down to the one that routes (runs 42 to 74)
- signoff_tiles.rst: the first whole sign-off run of the tiles layout (run 71), the fixes that followed and rev A's SIGNOFF PASS (runs 75 to 77, 79, 80)
- signoff_revb.rst: rev B from rev A's netlist, its sign-off runs, the pin comparison, the ECO rounds, the attempts at rev B's setup miss, the clean-checkout sign-off and release 1.0 (runs 78, 81 to 89), and rev B from rev A's placement with release 1.1 (runs 90 to 99)
- rc_correlation.rst: the flow's parasitic estimates against sign-off's extraction on the routed databases of commit af974d4
- floor_demand.rst: the routing floor, Steiner crossings of every channel and passage cut against the tracks, from release 1.1's routed rev A moved to smaller outlines
- area_recovery.rst: the specification's strip in rev B, the outline steps and the three attempts below 26%, the sign-off runs at 28% and 29%, 27.5%, and release 1.2 at 27% (runs 100 to 144)
- mutants.rst: the mutation runs, the simulator's part-select fault and the tests that answered the survivors
- eco_fifo.rst: the output FIFO ECO, its functional checks, the ECO on release 1.2's routed layouts, rev A's footprint, rev B laid out again from rev A's netlist after the ECO, and release 1.3's runs (runs 145 to 190)

The pictures tiles_a_place.png and tiles_b_place.png are the place.png of runs 141 and 142 that ``make pictures`` draws, and tiles_a_final.png and tiles_b_final.png their final layouts, drawn by flow/draw.tcl from eco.def, as ``make build/ftdmx/tiles_A/eco.png`` (and ``REV=B`` with tiles_B) draws them. Run 71 is rebuilt with ``make route`` at commit c51ab28, and run 72 with ``make route REV=B``.
