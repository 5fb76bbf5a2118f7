Parasitic estimates against sign-off's extraction
=================================================

The layout stages repair timing on the flow's own estimates. Before routing, ``estimate_parasitics -placement`` prices each net as a Steiner tree at the ``set_wire_rc -signal`` values, which the platform's setRC.tcl takes from met1. After the global route, ``estimate_parasitics -global_routing`` prices the global routes with the ``set_layer_rc`` values of each layer and via. Sign-off extracts the routed layout with ``rules.openrcx.sky130A.max.calibre`` at ss_100C_1v60 and sets its own cut resistances first (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm). We compared the two per net and in timing, and fitted RC values for the flow from sign-off's figures.

Every figure here comes from ``route.odb`` of tiles_A and tiles_B in the clean build of commit af974d4 (/var/cache/ftdmx-rel3/ftdmx), against ``eco_signoff/parasitics/ss_100C_1v60.spef``, which is sign-off's extraction of exactly that database. Each session loaded the ss corner alone. Sign-off's WNS read this way (-0.005 ns at rev A, -1.068 ns at rev B) is the one that eco1.log reports with both corners loaded.

How the nets were compared
--------------------------

Capacitance is the SPEF's total per net, which is wire to ground plus coupling in sign-off's file and wire alone in the estimates. Pin capacitance is in none of them. Resistance is the sum of a net's resistors, vias included. The global-route estimate was built on the guides that route.odb holds, which are the ones the detailed router followed. No fresh global route was run.

Routed and global-route lengths per net and layer come from ``report_wire_length``, and via counts per cut layer from route.def. The global-route length counts one gcell (6.9 um) for every wire, so routed length is a median 0.59 of it, and only 9,090 of the 96,000 signal nets of both revisions fall within 10% of it ("matched" below). Those are mostly long nets and hold 43% of the routed wire. Clock nets (signal type CLOCK) were kept apart.

.. list-table:: Signal nets of route.odb by routed over global-route length
   :header-rows: 1

   * - Class
     - Rev A nets
     - Rev A routed um
     - Rev B nets
     - Rev B routed um
   * - below 0.9
     - 42,996
     - 2,251,751
     - 43,366
     - 2,586,638
   * - 0.9 to 1.1 (matched)
     - 4,330
     - 1,675,248
     - 4,760
     - 1,942,738
   * - 1.1 to 1.5
     - 250
     - 13,642
     - 255
     - 29,452
   * - over 1.5 (detoured)
     - 7
     - 162
     - 12
     - 2,211

Detours in that sense hardly occur on this design. The detailed router's routes are mostly shorter than the global route's. What is longer is the route against the placement estimate's Steiner tree: routed wire is 1.13 (A) and 1.15 (B) times the placement estimate's length, and the 343 (A) and 502 (B) nets routed over 1.5 times it hold 74 mm and 250 mm of wire. At rev B these include the nets led around a bank.

RC per unit length
------------------

On the matched nets, sign-off gives a median 0.206 fF/um (p10 0.171, p90 0.235), of which half is coupling, and 1.36 ohm/um over the sums. A Huber fit of sign-off's capacitance on the routed length of each layer, and of its resistance less sign-off's cut resistances on the same lengths, gives the values below. The fitted resistances come within 5% of the RESOVER values in the max rule file (1.665 ohm/um on met1 and met2, 0.232 on met3 and met4). The stock values are close to nominal, and the stock via3 is a ninth of sign-off's.

.. list-table:: Fitted values per um against the stock setRC.tcl
   :header-rows: 1

   * - Layer
     - C stock (fF/um)
     - C fitted
     - R stock (ohm/um)
     - R fitted
   * - met1
     - 0.1724
     - 0.1967 (x1.14)
     - 0.893
     - 1.703 (x1.91)
   * - met2
     - 0.1362
     - 0.1954 (x1.43)
     - 0.893
     - 1.686 (x1.89)
   * - met3
     - 0.2150
     - 0.2385 (x1.11)
     - 0.157
     - 0.242 (x1.54)
   * - met4
     - 0.1481
     - 0.2153 (x1.45)
     - 0.157
     - 0.236 (x1.51)
   * - signal wire, length-weighted
     - 0.1724 (met1)
     - 0.2083 (x1.21)
     - 0.893 (met1)
     - 1.147 (x1.28)
   * - clock wire, 3,896 clock nets
     - met3
     - 0.2037
     - met3
     - 0.920

On its own nets the capacitance fit reads a median 1.002 of sign-off (p10 0.906, p90 1.190). The met2 and met4 capacitances lean on each other in the fit, and only their sum over a net is well determined.

The global-route estimate builds more wire than the router draws. At stock values it gives the matched nets a median 1.30 times (p10 1.03, p90 1.56) the capacitance that the stock values give their routed lengths. The layer capacitances of the fragment are therefore the fitted ones divided by 1.30, and the resistances are as fitted. This is the fragment that scripts/rc_correlation.py writes (``rc_fitted.tcl``) and that flow/rc_correlation.tcl prints and sources when RC_FIT names it::

    set_layer_rc -layer met1 -capacitance 1.5137e-04 -resistance 1.7031e-03
    set_layer_rc -layer met2 -capacitance 1.5040e-04 -resistance 1.6857e-03
    set_layer_rc -layer met3 -capacitance 1.8360e-04 -resistance 2.4202e-04
    set_layer_rc -layer met4 -capacitance 1.6567e-04 -resistance 2.3601e-04
    set_layer_rc -via mcon -resistance 9.3000e-03
    set_layer_rc -via via -resistance 4.5000e-03
    set_layer_rc -via via2 -resistance 3.4100e-03
    set_layer_rc -via via3 -resistance 3.4100e-03
    set_wire_rc -signal -capacitance 2.0832e-04 -resistance 1.1470e-03
    set_wire_rc -clock -capacitance 2.0369e-04 -resistance 9.1966e-04

.. list-table:: Estimate over sign-off per signal net, median (p10 to p90) and ratio of sums
   :header-rows: 1

   * - Figure
     - Rev A stock
     - Rev A fitted
     - Rev B stock
     - Rev B fitted
   * - placement C, all nets
     - 0.875 (0.712-1.111), 0.785
     - 1.058 (0.861-1.343), 0.948
     - 0.862 (0.698-1.094), 0.737
     - 1.042 (0.844-1.322), 0.891
   * - placement R, all nets
     - 0.641 (0.552-0.918), 0.656
     - 0.700 (0.631-1.040), 0.784
     - 0.639 (0.547-0.915), 0.628
     - 0.700 (0.630-1.034), 0.755
   * - global-route C, all nets
     - 1.086 (0.870-1.408), 1.077
     - 1.043 (0.853-1.338), 1.029
     - 1.081 (0.868-1.394), 1.062
     - 1.041 (0.849-1.328), 1.024
   * - global-route R, all nets
     - 0.816 (0.564-1.011), 0.652
     - 0.996 (0.764-1.221), 0.913
     - 0.811 (0.529-1.000), 0.622
     - 0.996 (0.740-1.215), 0.889
   * - global-route C, matched
     - 1.049 (0.820-1.310), 1.086
     - 1.010 (0.824-1.211), 1.022
     - 1.040 (0.818-1.301), 1.052
     - 1.012 (0.825-1.214), 1.006
   * - global-route R, matched
     - 0.619 (0.267-0.963), 0.467
     - 0.929 (0.409-1.509), 0.767
     - 0.587 (0.260-0.939), 0.454
     - 0.904 (0.386-1.354), 0.747

The placement estimate keeps a median resistance of 0.70 after the fit, because it prices no vias. The wide spread of global-route resistance on matched nets is layer assignment. The global route puts 24% of their length on met1 and 32 to 37% on met3, where the router puts 32 to 34% and 23 to 26%.

Timing
------

Each case below is one estimate, or an estimate in which sign-off's parasitics replace those of one set of nets (``read_spef`` of a file that holds only those nets). "Beyond Steiner" are the signal nets routed over 1.5 times the placement estimate's length, and "not matched" are all signal nets outside 0.9 to 1.1 of the global route.

.. list-table:: Setup WNS and TNS (ns) at ss_100C_1v60, route.odb of commit af974d4
   :header-rows: 1

   * - Case
     - Rev A WNS
     - Rev A TNS
     - Rev B WNS
     - Rev B TNS
   * - placement estimate, stock RC
     - 0.804
     - 0
     - 0.643
     - 0
   * - placement estimate, fitted RC
     - 0.199
     - 0
     - 0.165
     - 0
   * - same, beyond-Steiner nets from sign-off
     - 0.197
     - 0
     - -1.077
     - -10.783
   * - global-route estimate, stock RC
     - -0.566
     - -1.422
     - -3.620
     - -107.031
   * - global-route estimate, fitted RC
     - -1.406
     - -4.142
     - -4.893
     - -156.301
   * - same, detoured nets from sign-off
     - -1.409
     - -4.017
     - -4.887
     - -155.899
   * - same, not-matched nets from sign-off
     - 0.049
     - 0
     - -2.592
     - -18.608
   * - same, clock nets from sign-off
     - -1.471
     - -4.153
     - -4.996
     - -159.935
   * - sign-off's SPEF
     - -0.005
     - -0.005
     - -1.068
     - -11.244

The placement estimate is optimistic by 0.81 ns at rev A and 1.71 ns at rev B. The fitted RC closes 0.61 ns of it at A (75%) and 0.48 ns at B (28%). The nets routed beyond their Steiner length take another 1.24 ns at B (73%) and nothing at A, and what is left is 0.20 ns at A and -0.01 ns at B. Taken in the other order, at stock RC, the beyond-Steiner nets move WNS by 0.18 ns at A and 1.51 ns at B, and RC the rest. With the fitted RC, the 0.6 ns margin covers what is left at rev A but not the 1.24 ns of rev B's long nets.

The global-route estimate is pessimistic instead, by 0.56 ns at A and 2.55 ns at B, and the fitted RC moves it a further 0.84 and 1.27 ns away. This is not RC per um. At rev B's worst path the global route sent ``net10604`` (the output of rebuffer10620) over 3,702 um where the router drew 792 um, and put 3,511 um of ``net12055`` (rebuffer12071, 4,585 um routed) on met1 and met2 where the router used met3 and met4. The estimate gives that net 3,470 ohm against sign-off's 1,531. With sign-off's parasitics on the nets that are not matched, the estimate comes within 0.06 ns of sign-off at A, and within 1.5 ns at B, where the rest lies on nets of matched length but other layers (net12055 is one). The few detoured nets move WNS by under 0.01 ns.

.. list-table:: Sign-off's worst 20 endpoints at rev A, slack (ns)
   :header-rows: 1

   * - Endpoint
     - Place stock
     - Place fitted
     - Groute stock
     - Groute fitted
     - Groute fitted, not matched from sign-off
     - Sign-off
   * - g_tile[3].u_tile.u_lane.factor_x[0][10]$_DFF_P_/D
     - 0.926
     - 0.353
     - 0.056
     - -0.104
     - 0.093
     - -0.005
   * - g_tile[3].u_tile.g_bank[0].u_bank.write_data[28]$_DFF_P_/D
     - 0.971
     - 0.199
     - -0.228
     - -0.368
     - 0.049
     - 0.032
   * - g_tile[3].u_tile.u_lane.factor_x[0][8]$_DFF_P_/D
     - 0.992
     - 0.411
     - -0.018
     - -0.180
     - 0.264
     - 0.124
   * - bin_data[2]
     - 1.089
     - 0.596
     - -0.192
     - 0.092
     - 0.201
     - 0.133
   * - g_tile[3].u_tile.u_lane.factor_x[0][11]$_DFF_P_/D
     - 1.019
     - 0.536
     - 0.147
     - -0.030
     - 0.287
     - 0.161
   * - g_tile[3].u_tile.u_lane.factor_x[2][7]$_DFF_P_/D
     - 1.058
     - 0.537
     - 0.004
     - -0.269
     - 0.289
     - 0.172
   * - g_tile[3].u_tile.u_lane.factor_x[2][8]$_DFF_P_/D
     - 1.017
     - 0.442
     - -0.015
     - -0.234
     - 0.266
     - 0.177
   * - g_tile[3].u_tile.u_lane.factor_x[2][11]$_DFF_P_/D
     - 1.029
     - 0.550
     - 0.158
     - -0.039
     - 0.280
     - 0.186
   * - g_tile[3].u_tile.u_lane.factor_sum[31]$_DFF_P_/D
     - 0.985
     - 0.550
     - 0.205
     - 0.034
     - 0.401
     - 0.216
   * - g_tile[3].u_tile.u_lane.factor_x[0][12]$_DFF_P_/D
     - 1.119
     - 0.604
     - -0.046
     - -0.220
     - 0.222
     - 0.216
   * - g_tile[3].u_tile.u_lane.factor_x[2][10]$_DFF_P_/D
     - 1.085
     - 0.565
     - 0.220
     - 0.040
     - 0.348
     - 0.240
   * - g_tile[3].u_tile.u_lane.factor_x[2][12]$_DFF_P_/D
     - 1.089
     - 0.554
     - -0.032
     - -0.247
     - 0.131
     - 0.241
   * - g_tile[3].u_tile.u_lane.factor_sum[26]$_DFF_P_/D
     - 1.039
     - 0.602
     - 0.259
     - 0.071
     - 0.457
     - 0.271
   * - g_tile[3].u_tile.u_lane.factor_x[0][5]$_DFF_P_/D
     - 1.335
     - 0.673
     - 0.232
     - 0.092
     - 0.236
     - 0.272
   * - cnt_ready
     - 1.009
     - 0.491
     - 0.216
     - 0.272
     - 0.380
     - 0.274
   * - g_tile[3].u_tile.u_lane.factor_x[2][15]$_DFF_P_/D
     - 1.039
     - 0.636
     - 0.200
     - 0.037
     - 0.252
     - 0.277
   * - g_tile[3].u_tile.u_lane.factor_x[0][15]$_DFF_P_/D
     - 1.041
     - 0.639
     - 0.205
     - 0.045
     - 0.260
     - 0.286
   * - g_tile[3].u_tile.g_pair[0].u_accum.g_or[3].channel_or[17]$_DFF_P_/D
     - 1.061
     - 0.370
     - -0.147
     - -0.247
     - 0.309
     - 0.310
   * - g_tile[3].u_tile.u_lane.factor_sum[23]$_DFF_P_/D
     - 1.198
     - 0.662
     - 0.347
     - 0.185
     - 0.307
     - 0.317
   * - g_tile[3].u_tile.g_bank[1].u_bank.write_data[19]$_DFF_P_/D
     - 1.362
     - 0.753
     - -0.020
     - -0.050
     - 0.363
     - 0.319

.. list-table:: Sign-off's worst 20 endpoints at rev B, slack (ns)
   :header-rows: 1

   * - Endpoint
     - Place fitted
     - Place fitted, beyond Steiner from sign-off
     - Groute stock
     - Groute fitted
     - Groute fitted, not matched from sign-off
     - Sign-off
   * - g_tile[3].u_tile.g_pair[0].u_accum.g_or[0].channel_or[16]$_DFF_P_/D
     - 0.677
     - -1.077
     - -3.620
     - -4.893
     - -2.592
     - -1.068
   * - g_tile[3].u_tile.g_pair[0].u_accum.g_or[3].channel_or[16]$_DFF_P_/D
     - 0.690
     - -1.058
     - -3.596
     - -4.875
     - -2.573
     - -1.055
   * - g_tile[3].u_tile.g_pair[0].u_accum.g_or[1].channel_or[16]$_DFF_P_/D
     - 0.702
     - -1.044
     - -3.601
     - -4.877
     - -2.576
     - -1.055
   * - g_tile[3].u_tile.g_pair[0].u_accum.g_or[2].channel_or[16]$_DFF_P_/D
     - 0.751
     - -0.998
     - -3.551
     - -4.821
     - -2.525
     - -1.011
   * - g_tile[3].u_tile.g_pair[0].u_accum.g_or[1].channel_or[13]$_DFF_P_/D
     - 0.912
     - -0.912
     - -2.963
     - -3.632
     - -1.045
     - -0.946
   * - g_tile[3].u_tile.g_pair[0].u_accum.g_or[3].channel_or[13]$_DFF_P_/D
     - 0.912
     - -0.904
     - -2.905
     - -3.576
     - -1.010
     - -0.916
   * - g_tile[3].u_tile.g_pair[0].u_accum.g_or[0].channel_or[13]$_DFF_P_/D
     - 0.926
     - -0.879
     - -2.890
     - -3.556
     - -1.004
     - -0.903
   * - g_tile[3].u_tile.g_pair[0].u_accum.g_or[2].channel_or[13]$_DFF_P_/D
     - 0.965
     - -0.854
     - -2.893
     - -3.560
     - -0.975
     - -0.879
   * - g_tile[3].u_tile.u_lane.factor_x[0][4]$_DFF_P_/D
     - 0.949
     - -0.456
     - -1.340
     - -1.350
     - -0.923
     - -0.702
   * - g_tile[3].u_tile.u_lane.factor_x[2][4]$_DFF_P_/D
     - 0.946
     - -0.446
     - -1.050
     - -1.148
     - -0.847
     - -0.610
   * - g_tile[3].u_tile.g_bank[1].u_bank.write_data[29]$_DFF_P_/D
     - 0.608
     - -0.761
     - -2.218
     - -2.328
     - 0.048
     - -0.543
   * - g_tile[3].u_tile.g_bank[0].u_bank.write_data[29]$_DFF_P_/D
     - 0.630
     - -0.717
     - -3.412
     - -4.009
     - 0.074
     - -0.528
   * - bin_data[1]
     - 0.761
     - 0.389
     - -0.750
     - -0.549
     - -0.572
     - -0.342
   * - g_tile[3].u_tile.g_bank[1].u_bank.write_data[26]$_DFF_P_/D
     - 0.746
     - -0.482
     - -2.423
     - -2.657
     - -0.378
     - -0.247
   * - cnt_ready
     - 0.396
     - 0.396
     - -0.195
     - -0.256
     - -0.151
     - -0.165
   * - g_tile[3].u_tile.g_bank[1].u_bank.port0_row[0]$_DFF_P_/D
     - 1.143
     - 0.338
     - 0.145
     - -0.388
     - -0.113
     - -0.101
   * - g_tile[3].u_tile.u_lane.factor_x[3][10]$_DFF_P_/D
     - 1.163
     - 0.263
     - -0.205
     - -0.489
     - -0.202
     - -0.097
   * - g_tile[3].u_tile.u_lane.factor_x[1][14]$_DFF_P_/D
     - 0.406
     - 0.398
     - 0.192
     - -0.013
     - -0.152
     - -0.064
   * - g_tile[3].u_tile.g_bank[0].u_bank.write_data[26]$_DFF_P_/D
     - 0.926
     - -0.194
     - -2.188
     - -2.426
     - -0.130
     - -0.012
   * - bin_data[9]
     - 1.331
     - 0.607
     - -0.248
     - -0.245
     - -0.212
     - 0.040

At stock RC, rev B's placement estimate puts these 20 endpoints between 0.82 and 1.91 ns.

What the values change
----------------------

Sourced after setRC.tcl, the fragment raises the placement estimate's wire capacitance by 21% and resistance by 28%, and leaves its WNS 0.20 ns above sign-off's at rev A. The global-route estimate's per-net capacitance and resistance then sit at a median 1.04 and 1.00 of sign-off, but its WNS moves further from sign-off on both revisions, because its errors on the critical nets lie in the global route's lengths and layers. We would take the ``set_wire_rc`` lines for placement. The ``set_layer_rc`` lines are worth taking only together with a change that brings the global route's layers for long nets closer to the router's. Rev B's remaining placement error sits on the nets routed beyond their Steiner length, which no RC value can correct.

How it was run
--------------

From the repository root, with the variables of the Makefile's PNR_ENV and tools/tools.mk but without CORNERS, so that only SLOW_LIB is loaded, and with the router's command of tools/tools.mk (PNR_RUN) at ``-threads 4``. For each revision R, with B=/var/cache/ftdmx-rel3/ftdmx and O=/var/cache/ftdmx-rc::

    DB_IN=$B/tiles_R/route.odb SIGNOFF_SPEF=$B/tiles_R/eco_signoff/parasitics/ss_100C_1v60.spef RC_DIR=$O/R \
      $PNR_RUN -log $O/rc_R.log flow/rc_correlation.tcl
    python3 scripts/rc_correlation.py --build $B --out $O
    DB_IN=... SIGNOFF_SPEF=... RC_DIR=$O/R RC_FIT=$O/rc_fitted.tcl \
      HYBRID_SPEFS="$O/R/detoured.spef $O/R/unmatched.spef $O/R/clock.spef $O/R/beyond_steiner.spef" \
      $PNR_RUN -log $O/rc_R.log flow/rc_correlation.tcl
    python3 scripts/rc_correlation.py --build $B --out $O

SCAN_STITCHED is 1 at rev B, as in the flow. The first script run writes the fragment and the SPEF subsets, and the second writes the tables to ``$O/summary.txt``. A session took 8 to 12 s and under 1 GB.

Not checked
-----------

* The tt and ff corners, hold, and the eco.odb databases with their final_signoff SPEF.
* A fresh ``global_route`` on route.odb. The estimates used the stored guides, whose pins 62 nets (A) and 74 nets (B) have left since (antenna cells), and 2 and 3 nets have wires but no guide and so no estimated wire.
* The fragment in the flow itself. No placement or repair was run with it, so its effect on repair and on sign-off's slack is not known.
* ``set_wire_rc -clock`` was fitted on clock nets, but the global-route estimates price clock trunks by their layers, so that value reaches only placement-time clock nets.
* The split of capacitance between met2 and met4, which the fit does not pin down.
