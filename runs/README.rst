Runs
====

Every layout run of ftdmx so far, with its figures. Runs 02 to 13 share one netlist (47,449 cells, 536,467 um2 with scan flops) and the flow as it now stands, and differ only in the settings named. Run 01 is the first placement of turned banks, on an earlier netlist of 47,348 cells. Runs 14 to 18 are probes of placement settings, made with scratch scripts on a netlist of 47,510 cells, and are not rebuilt by make. Runs 19 and 20 are what ``make`` builds by default (``CANDIDATE=columns``, ``REV=A`` or ``REV=B``) from the RTL as it stands now, with the settings of runs 08 and 09.

All runs stop at placement with ideal clocks, so hold is not yet timed and there are no detailed routes to check for DRC. Slack is setup slack at ss_100C_1v60 with 5% OCV and 0.29 ns of uncertainty. Overflow is the global router's total over met1 to met4, in track-edges, with the capacity adjustments of flow/place.mk. Density is cell and tap area over row area in each region between the macros, as scripts/check_floorplan.py reports it. Cell area is every standard cell and tap at placement.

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

Each study run took about 1 s of floorplan, 17 to 80 s of placement (the longest with the plan's halos) and 5 to 11 s of global routing, on four threads with two runs side by side. The default build on eight threads takes about 6 s of synthesis, 1 s of floorplan, 20 s of placement and 5 s of global routing.

Records of the runs that decided something:

- turned_sram_grid.rst: the turned banks' supply pins and the met5 strap lattice that joins them (run 01 and the grid of every later run)
- halos.rst: the plan's halos against 10 um along pins and 5 um elsewhere (runs 01 to 09)
- candidates.rst: ring against columns at both outlines, and the aspect (runs 06 to 11)
- placement_repair.rst: a second repair after legalization (run 08)
- overflow.rst: why no run routes, and what was tried (runs 08, 12, 13)

The pictures columns_a_place.png (run 19) and ring_a_place.png (run 06) are the place.png that ``make pictures`` draws (flow/draw.tcl). A run of the study is rebuilt with, for example, ``make BUILD=build/study/ring CANDIDATE=ring ASPECT=1.6 REV=A place groute``, with ``HALO_PIN=20 HALO=10`` for the plan's halos, ``UTIL_A=35`` for run 13, and ``LAYOUT_SDC`` naming a copy of constraints/func.sdc with ``set_max_transition 1.5`` for run 12.
