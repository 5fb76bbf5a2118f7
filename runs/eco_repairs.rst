The waiting start and the SRAM pin slew
=======================================

Release 1.4 repairs two faults of release 1.3.1 in the same ECO as the output FIFO change: a frame start that waits for the banks lost its frame (doc/design_review.rst, row W8), and the SRAM address and mask pins were held to 1.5 ns, not to the 0.5 ns that the constraints claimed (row W9). This record gives the runs from 203 on. The machine of the earlier runs had been replaced, so run 203 first rebuilt release 1.3.1 on this one.

Release 1.3.1 rebuilt (run 203)
-------------------------------

``make REV=A eco-layout`` and then ``make REV=B eco-layout`` in a clean clone of commit de8c91a, eight threads. Release 1.2's rev A took 14 minutes to its ECO rounds, rev A's ECO 41 minutes, and rev B's ECO layout 70 minutes, its route 19 minutes of that. The databases of runs 190 and 195 were not at hand, so the DEFs were not compared with theirs.

The waiting start
-----------------

When the host holds ``bin_ready`` low beyond the stall allowance, the next frame's ``gate_sweep_start`` comes while the drift pass still holds the banks. The sequencer latched the start and began the frame when the banks were free, but it started the strobe counters only then, and ``cnt_ready`` rose in the start cycle itself. So every strobe of the wait was lost, the beat that the histogrammer had held moved in the start cycle and was discarded, and the frame's next strobe found the held beats of two steps against one step started. The bench run ``start_wait`` shows it on release 1.3.1's RTL at both lane counts::

   BENCH FAIL start_wait at cycle 13497: frame 2: ERROR_CAUSE 0x2, IRQ_STATUS.ERROR 1, DISCARD_COUNT 251, STATUS 0x40

The repair (eco/README.rst, "A start that waits for the banks") starts the strobe counters at the latch, keeps ``cnt_ready`` low through the start cycle, and leaves the strobes of a frame that waited untimed until its beats have caught up. With it all 12 bench runs pass at four and two lanes, and ``signoff run signoff/ftdmx_eco.toml --only lock,design,bench,mutants,coverage`` passes (27 of 30 mutants caught, the same three survivors as before).

The patch into the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

The first layout of the repair (run 206) showed -4.16 ns of setup at the edit, from ``cnt_valid`` through 14 copied gates into ``discard_count``. The copy had reused a routed net that matched ``~sweep_count[2]`` on all 4,096 random values, but was the sweep counter's increment: it reads ``cnt_valid`` and the step compare, and differs only when the step counter meets SWEEP_STEPS. The same blindness left 13 endpoints (``discard_count``, ``error_cause[2]``) with their routed cones, since their functions changed only when two counters meet, and the proof of rev B's start netlist ended INCONCLUSIVE on them (run 207)::

   diagnosis: points that differ, with registers paired by name or behaviour (13): u_seq.error_cause[2]$_DFF_P_:data, u_seq.discard_count[3]$_DFFE_PP_:data, ...

eco/netlist_patch.py now carries, for every net, the set of sources that it reads. An endpoint of a unit that the RTL patch changes counts as changed when its new function reads a source that the old one does not, and a routed net is reused only where it reads the same sources as the net it stands for. Release 1.3.1's patch comes out the same byte for byte. The proof of rev B's start netlist then gives EQUIVALENT (run 208).

.. list-table:: The patch, against release 1.2's routed rev A
   :header-rows: 1

   * - Patch
     - Endpoints changed
     - Gates copied
     - Setup at the edit (ss, sign-off's parasitics)
   * - release 1.3.1 (run 203)
     - 291
     - 1,544
     - -2.90 ns
   * - the repair, by random values alone (run 206)
     - 335
     - 1,836
     - -4.16 ns
   * - the repair, with the sources (run 209)
     - 352
     - 1,952
     - -2.79 ns

The SRAM pin slew
-----------------

The flow read SRAM Liberty with the 0.04 ns limit on ``addr0``, ``addr1`` and ``wmask0`` deleted. The timer applies a library's default slew limit to outputs only, and sign-off holds a listed macro pin to the SDC's limit, so those pins were held to the design's 1.5 ns. With copies that carry 0.5 ns on those pins, sign-off's electrical check fails on release 1.3.1's rev A (run 204)::

   fail slew/func/ss_100C_1v60: 128 pins over; worst g_tile[3].u_tile.g_bank[1].u_bank.u_sram/addr0[1] 1.489 ns (at most 0.5), g_tile[3].u_tile.g_bank[0].u_bank.u_sram/addr0[3] 1.311 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 25 pins over; worst g_tile[3].u_tile.g_bank[1].u_bank.u_sram/addr0[1] 0.8544 ns (at most 0.5), ...
   fail slew/func/ff_n40C_1v95: 4 pins over; worst g_tile[3].u_tile.g_bank[1].u_bank.u_sram/addr0[1] 0.587 ns (at most 0.5), ...

The shift mode gives the same. The layouts after the ECO now read those copies in every stage, and the ECO's sign-off configurations read them as the macros' Liberty at every corner.

Rev A after the repair (run 209)
--------------------------------

``make REV=A eco-layout`` in a clone of the repair's files (the constraints' comments of commit 225a617 aside, which no stage reads as commands) on release 1.2's rev A of run 203, eight threads. The edit created 2,234 cells, its repair 454 more, and removed 1,750, and its route left 5 violations. The rounds, each on sign-off's parasitics of the one before, gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss on sign-off's parasitics
     - Router violations left
     - SRAM pins over 0.5 ns at ss
   * - edit
     - -2.794 ns (``gate_sweep_start`` through the copied strobe checks into ``discard_count``)
     - 5
     - not measured
   * - repair1 (123 resized and 160 buffers by repair_design, mostly SRAM pin nets)
     - -0.330 ns, TNS -2.49 ns (``u_seq.lag``, ``phase``, ``discard_count``)
     - 18
     - 3 (0.57 to 0.68 ns)
   * - repair2
     - -0.014 ns at ``u_seq.strobe_sweep[7]``, one endpoint
     - 9
     - 3 (0.51 to 0.69 ns); ``addr1[2]`` of ``g_twiddle[1]`` behind a ``buf_2`` that the round placed 330 um from the pin, on 403 um of wire
   * - repair3 (slew and load alone: 3 resized, 3 buffers)
     - +0.070 ns, hold +0.014 ns, both modes, every corner (run 214)
     - 3, at (1099, 892) um by the table column's mouth
     - 3 at ss (worst 0.681 ns at ``g_twiddle[1].u_twiddle.u_sram/addr1[2]``), none at tt or ff (run 214)

The rounds' reroutes left 156 nets over the antenna ratios, against none in release 1.3.1, and only 9 of them reach an SRAM pin. The finish repaired them with bridges and diodes at the flow's 30% margin, which moved the wires of 917 nets, and the three antenna rounds still ended at the 3 violations that the rounds had left (4 nets still over the ratios). Its three calls on the nets around the violations then made them worse: 3, 15 and 18 violations at the start of the calls, 23 left. A second finish with diodes alone in the antenna repair (1,658 diodes, 9 nets still over the ratios) also reached 3 violations and then went 3, 18 and 28, with 22 left, so the antenna repair is not the cause, and eco/finish.tcl was left as it was. A third finish with the reach of its calls cut from 10 to 2 um (run 216, a setting not committed) rerouted 127, 125 and 129 nets around 3, 2 and 3 violations, and was stopped in its last call when the session's time ran short. The violations lie at (1100, 893) um and (1550 to 1600, 900) um, where the table column's mouth and the output FIFO crowd the new cones and the SRAM pins' buffers, and rerouting 150 to 440 nets around them did not fit them back.

Rev B after the repair (runs 210 and 211)
-----------------------------------------

``make REV=B eco-layout`` from the same clone, seeded from rev A's third round (rev B's layout no longer waits for rev A's finish). Run 210 read the 0.5 ns copies in every stage, as committed. Run 211 read release 1.2's copies in its layout, to see whether the bound's buffers caused the failure, and was stopped after its route.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement's repair
     - Global route congestion (total)
     - Route violations
     - Worst windows (more nets than tracks)
   * - 203, release 1.3.1
     - 2,551 buffers in 1,872 nets
     - 20,066
     - 0
     - none
   * - 210, 0.5 ns bound
     - 2,745 buffers in 1,975 nets
     - 24,782
     - 968, then 1,821, 2,345 and 2,567 after the three rounds
     - 74 at (1088, 885) um, 63 at (981, 1049) um, 43 at (1579, 889) um
   * - 211, no bound in the layout
     - not read
     - 24,333
     - 1,142
     - 101 at (980, 1047) um, 68 at (1089, 884) um

The bound is not the cause. Rev B's start netlist has 44,957 cells against 44,805 in release 1.3.1, with 2,235 created and 1,563 removed against 1,829 and 1,309, and its seed left 720 cells to be placed between their neighbours against 297 (104 patch gates that rev A numbered apart, against 65). Which of these crowds the table column's mouth was not found in this session. Run 210's route gate gave ``FAIL drc 2567 violations left by the router`` and ``FAIL antenna 1002 antenna net violations reported``.

Other runs
----------

Run 214 is ``signoff run signoff/ftdmx_eco.toml -D final=repair3 --only slack,electrical`` on run 209's third round::

   FAIL  electrical   17 of 19 items passed, 196 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst g_twiddle[1].u_twiddle.u_sram/addr1[2] 0.6812 ns (at most 0.5), g_twiddle[1].u_twiddle.u_sram/addr1[1] 0.6234 ns (at most 0.5)
   PASS  slack        36 of 36 items passed, 196 s
   figures: period_ns=9.615 setup_slack_ns=0.069755 hold_slack_ns=0.013624


Run 212 is the function checks of the ECO's configuration on the repaired RTL and bench (``signoff run signoff/ftdmx_eco.toml --only lock,design,bench,mutants,coverage``): all five pass, 27 of 30 mutants caught with the same survivors as release 1.3.1, the bench runs 48 s on four cores beside layout runs (``note: over 40 s makes gatesim and mutants slow``), and the workload gives ``bench_frame_cycles=4635``. Run 213 is ``.ci/run`` from a clean clone of commit 225a617 with an empty HOME: exit 0 in 28.0 minutes, beside runs 209 and 210. Run 215 is the same from a clean clone of commit 020f3f3: exit 0 in 27.0 minutes.

Not run: the full sign-offs of release 1.4, its pin comparisons, scan flush, reset checks and views, since neither layout routed clean; the proof of the two revisions' netlists against each other; a byte comparison of run 203 with runs 190 and 195.

The table column's mouth (runs 217 to 220)
-------------------------------------------

Runs 209 and 210 left their violations where the passage narrows over the table column: at the corners of twiddle copy 0's top edge (1,088 to 1,101 um and 1,579 to 1,590 um, at 887 to 896 um) and, in rev B, where the channels beside the table column meet the upper banks (984 to 1,006 um at 1,047 to 1,063 um). The placements of release 1.3.1 (run 203) and release 1.4 (runs 209 and 210) were compared cell by cell and net by net there, with scripts of the session that are not kept.

Rev A
~~~~~

The sequencer's region is a fence over the table column from 920.9 to 1,261.4 um, and the placer and the legalizer keep every cell that is not a member of its group out of it. The edit creates the patch's cells outside every group, so the sequencer's new cones, 425 gates once the waiting start was in the patch against about 30 before, were spread by the edit's global placement up to the fence and no further:

.. list-table:: Cells of the patch beside and in the sequencer's region, rev A after its third round
   :header-rows: 1

   * - Run
     - in the 60 um west of the region (1,040 to 1,101 um)
     - in the 60 um east of it
     - in the region
   * - 203, release 1.3.1
     - 70
     - 211
     - 87
   * - 209, release 1.4
     - 280
     - 259
     - 213
   * - 218, release 1.4 with the mend (after the edit)
     - 94
     - 235
     - 462

The same rule put the buffer that the second round added on ``g_twiddle[1].u_twiddle.u_sram/addr1[2]`` 330 um from its pin: copy 1's address pins for port 1 face the region from its north edge, and the legalizer moved the buffer out of the region to (1,550.66, 1,283.84) um, so the pin stayed at 0.681 ns at ss (run 214).

Rev B
~~~~~

Rev B's floorplan labels each cell with its unit by name, and by the vote of its neighbours where it has none, and holds the sequencer's and the register interface's cells in their regions. Of the sequencer's new gates, 46 choose between the register interface's live SWEEP_STEPS and FRAME_SWEEPS and the frame's copy (``a22oi`` on ``u_csr.frame_sweeps[i]`` and ``u_seq.sweeps[i]``), and the vote put them in the register interface's region, 500 um south of the sequencer. Their nets ran up the channels beside the table column and turned into the sequencer's region at the corners above. Nets from the south half (below 600 um) to the middle (above 900 um) between 900 and 1,700 um numbered 162 in release 1.3.1 and 213 in run 210.

The mend
~~~~~~~~

- eco/netlist_patch.py names a copied gate into its unit where all its endpoints lie in one changed unit (``u_seq.eco_g1572``, 425 gates of ``u_seq`` and 1,527 of ``u_out``); the patch is otherwise the same byte for byte.
- The edit makes the gates named into the sequencer or the register interface members of that region before it places them (eco/functional.tcl), and rev B's floorplan labels them by name.
- ``REGION_JOIN`` (flow/lib.tcl) names regions in which a cell of no group that lies there when it is legalized joins the region's group, so that a repair buffer stays where repair put it. Rev A's ECO names every region; rev B the sequencer's alone (run 217, below). Release 1.2 leaves it empty, and its rev A rebuilt with the new flow/lib.tcl gives the same DEF byte for byte.
- Rev B spreads ``u_*.eco_*`` from its seed as well as ``eco_*``, and is seeded from rev A's edit: rev A's rounds moved only 37 of the ECO's 2,125 cells in run 209, by 15.9 um at most.

The layouts with the mend
~~~~~~~~~~~~~~~~~~~~~~~~~

All runs below are on eight threads in one build, with release 1.2's rev A rebuilt first with the new flow/lib.tcl (its ``eco.def`` equal byte for byte to run 203's).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
   * - 217
     - rev B, the names and every region named in ``REGION_JOIN``
     - 732 cells joined regions at placement, among them the input buffers at the raw pins in the feedthrough regions. The clock tree stage's repair added 2,185 buffers (1,089 in release 1.3.1) and 280 hold buffers (2), 145 of them beside the raw pins. Global-route congestion 23,413; the route left 738 violations, at the three places above and at the raw pins; stopped.
   * - 218
     - rev A, the names and every region named
     - 426 new cells joined their unit's region before the edit's placement; 94 of the patch's cells west of the sequencer's region (280 in run 209). The edit and the three rounds routed with 0 violations. Run again after flow/lib.tcl took region names, with the four regions named: the edit and the three rounds' DEFs equal byte for byte.
   * - 219
     - rev B, the sequencer's region alone named
     - 167 cells joined at placement. The clock tree stage added 987 buffers and 133 hold buffers; congestion 23,117 (release 1.3.1: 20,066); the route stage ended with 0 violations. The rounds left 24, 26 and 2 (two shorts at twiddle copy 0's west corner, 1,097.5 um, 892 to 894.7 um), and 122 nets over the antenna ratios.
   * - 220
     - rev A's finish of run 218
     - no antenna net over the ratios, so no route; the finish read a router report of the previous session's finish in the same folder (2 violations) and its calls on the nets around them made 24; stopped, and eco/finish.tcl now deletes the stage's report first
   * - 221
     - eco/finish.tcl on run 219's last round, first by hand and then as rev B's last stage
     - one antenna round (122 nets), whose route also closed the two shorts: 0 violations, 0 nets over the ratios. Rev B's route gate: drc, unrouted and antenna pass, setup +0.469 ns and hold +0.069 ns on sign-off's parasitics; floorplan and scan targets, scan flush (16 chains) and the four-state reset check pass.
   * - 222
     - rev A: run 218's finish gave the route gate ``FAIL setup -0.274 ns`` at ``u_out.bin_data[5]`` (next end +0.17 ns): the second round's reroute left the read mux's ``u_out.eco_g976`` (a22oi_1) on 35 fF with a 1.21 ns slew, and the third round repairs no setup. A trial third round with setup repair of the failing ends by a few cells (``-few_cells``)
     - one cell resized; 0 violations; ``signoff run signoff/ftdmx_eco.toml -D final=repair3 --only slack,electrical``: both pass, setup +0.170 ns, hold +0.001 ns, every SRAM address and mask pin within 0.5 ns at every corner in both modes
   * - 223
     - rev A with the third round of run 222 (commit b1798d0), ``make REV=A eco-layout`` and ``eco-layout-checks``
     - 0 violations after every round and the finish; route gate: drc, unrouted and antenna pass, setup +0.169 ns, hold +0.023 ns; scan flush and reset check pass; [frozen] table: 3,031 cells added
   * - 224
     - ``make signoff`` on runs 223 and 221
     - pin comparisons pass (604 pins, 0 differences against rev A after the ECO and against release 1.2's rev B), ``equiv-eco-revisions`` EQUIVALENT. Rev A's sign-off: FAIL on clocks (``u_seq.fft_stage[0]`` and 2 more clock pins at 154.94 ps at tt against 150 ps, 260 ps at ss) and goals (cells added 3,031 against 2,500, nets rerouted 9,974 against 6,000, die area). Rev B's: FAIL on electrical: ``net11954`` (``load_slew13413`` to ``load_slew13208``, a 200 um span) routed by the third round on 2,306 um of wire, 409.3 fF against 353.4 fF and 2.211 ns of slew at ss
   * - 225
     - rev B with the finish rerouting nets led far round the macros (commit e2e23db), ``make REV=B eco-layout-checks``
     - 1 net routed again; 0 violations, 0 antenna nets; route gate pass, setup +0.467 ns, hold +0.069 ns; floorplan and scan targets, scan flush and reset check pass
   * - 226
     - rev A with its rounds splitting clock leaves over 230 ps at ss (ECO_CLOCK_LEAF_SLEW) and the finish of run 225
     - 2 leaves split in the first round; 0 violations; route gate pass, setup +0.124 ns, hold +0.019 ns; [frozen] table 3,032 added
   * - 227
     - ``signoff run signoff/ftdmx_eco.toml --record`` on run 226, stopped
     - FAIL frozen: the clock-tree check counted the 2 split buffers and the 3 flops on them, which eco/frozen_table.py did not list; the table now lists them
   * - 228
     - ``signoff run signoff/ftdmx_b_eco.toml --record`` on run 225
     - SIGNOFF OPEN, 29 passed; open: goals (die area, listed). Setup +0.468 ns, hold +0.072 ns, power 169.73 mW; electrical passes in both modes at every corner (SRAM address and mask pins within 0.5 ns; worst 0.376 ns at ss by the flow's timer on sign-off's ss parasitics)
   * - 229
     - ``signoff run signoff/ftdmx_b_eco.toml --release`` on run 225
     - SIGNOFF FAIL, 30 passed; failed: goals alone (die area, listed)
   * - 230
     - ``signoff run signoff/ftdmx_eco.toml --record`` on run 226 with the table of run 227
     - FAIL slack: hold at tt alone, -0.031 ns at ``u_out.g_entry[15].data[4]$_DFF_P_/SCD`` and -0.003 ns at ``data[1]`` (ff +0.025 ns, ss +0.067 ns); the rounds time ss and ff, and repair2's parasitics already showed it at tt (-0.023 ns by the flow's timer)
   * - 231
     - rev A with the last round timing tt and repairing hold at the rounds' -0.001 ns (commit 386bccd)
     - 14 hold buffers in the last round; 0 violations; route gate FAIL hold: ``u_out.g_entry[15].data[21]$_DFF_P_/D`` at -0.001 ns on sign-off's parasitics, the round's margin
   * - 232
     - the same with 5 ps in hand (commit 95ea92a), in a copy of the build
     - the last round found 1 end under 0 and inserted 500 hold buffers for the ends between 0 and 5 ps; stopped
   * - 233
     - the same with the repair aimed at 0 ns (commit 5182482), in the copy of the build
     - the last round found 1 end under 0 and inserted 433 hold buffers (173 and 5 in the first two rounds); 0 violations after the round and the finish (which rerouted one net led round the macros); route gate pass, setup +0.131 ns, hold +0.059 ns; scan flush and reset check pass; [frozen] table 3,466 added
   * - 234
     - ``signoff run signoff/ftdmx_eco.toml --record`` on run 233, in the clone of the copy
     - SIGNOFF FAIL, 27 passed; failed: electrical, on one net: ``u_out.g_entry[15].data[13]$_DFF_P_/D`` and its diode at 1.541 ns of slew at ss against 1.5 ns (both modes), and goals (cells added 3,466, nets rerouted 10,855, die area); setup +0.131 ns, hold +0.042 ns, power 171.57 mW; the lock not applicable in the clone. Its ``--release`` run was stopped unfinished.
   * - 236
     - ``make eco-pin-compare`` and ``make equiv-eco-revisions`` on runs 226 and 225, and again on runs 233 and 225
     - 604 pins, 0 differences against rev A after the ECO and against release 1.2's rev B; the two revisions' netlists EQUIVALENT (exit 0), each time
   * - 237
     - ``make REV=B eco-views`` on run 225
     - written; the views' SDC check passes, OpenSTA 3.8 ps above the flow's timer at tt (reported, not judged)
   * - 239
     - ``.ci/run`` from clean clones, empty HOME
     - exit 0: commit 95ea92a in 20.8 minutes, commit 5182482 in 22.5 minutes, beside layout runs
   * - 240
     - ``signoff run signoff/ftdmx_eco.toml`` on run 231, stopped after the slack check
     - FAIL slack: hold at ``u_out.g_entry[15].data[21]$_DFF_P_/D``, -0.040 ns at tt and -0.001 ns at ff, both modes
   * - 241
     - rev A with the ends stage after the last round (commit 50395f0), ``make REV=A eco-layout`` and ``eco-layout-checks``; the edit and the three rounds of run 231 kept, their stamps unchanged
     - the ends stage found 2 ends under 0.02 ns (``u_out.g_entry[15].data[21]`` D at -0.039 ns and ``data[26]`` SCD at +0.017 ns at tt) and put a ``buf_1`` beside each; 0 violations after its route and the finish; route gate pass, setup +0.126 ns, hold +0.026 ns on sign-off's parasitics; scan flush (16 chains) and reset check pass; [frozen] table 3,048 added
   * - 242
     - ``signoff run signoff/ftdmx_eco.toml --record`` on run 241, in the build, the lock applying
     - SIGNOFF OPEN, 29 passed; open: goals alone (die area, cells added 3,048, nets rerouted 10,020, all listed). Setup +0.126 ns, hold +0.026 ns (tt, ``u_out.g_entry[15].data[18]`` SCD), power 171.55 mW; electrical passes in both modes at every corner; clock-pin slew 131.13 ps at tt
   * - 243
     - ``.ci/run`` from a clean clone of commit f2b02c3, empty HOME
     - exit 0 in 21.3 minutes. The CI run of that commit had failed after 1,014 s on ``No space left on device``, with the machine's disk full of old build copies, which were deleted

The last round's hold
~~~~~~~~~~~~~~~~~~~~~

The end that the last round left short is ``u_out.g_entry[15].data[21]`` D, on the path from ``g_tile[0].u_tile.u_post.out_word[21]`` through ``rebuffer43686`` and the hold buffer ``hold44497``. Timed at tt by the flow's timer on sign-off's parasitics of each round (run 231's rounds, which run 241 reused):

.. list-table::
   :header-rows: 1

   * - Layout
     - ``hold44497``
     - wire of ``net28443`` (``rebuffer43686`` to ``hold44497``)
     - load of ``rebuffer43686``
     - data arrival
     - hold slack at tt
   * - second round
     - ``clkbuf_1``
     - 245.4 um
     - 59.8 fF
     - 3.825 ns
     - +0.017 ns
   * - last round
     - ``buf_2``, same place
     - 203.2 um
     - 45.5 fF
     - 3.784 ns
     - -0.039 ns

The last round resized ``hold44497`` in place (its log counts 13 cells resized, 10 of them by the hold repair, which found ``data[4]`` SCD of the same entry at -0.023 ns). A round times a resized cell on the wires that it had, and then routes every net on that cell again: ``net28443`` had run 59 um round an obstacle, and its new route came 42 um shorter, so the path arrived 40 ps earlier at tt and the end fell from +0.017 to -0.039 ns at tt and from +0.033 to -0.001 ns at ff. The capture clock of the new entry passes its ``sdlclkp_1`` gate at 0.78 ns of output slew at tt, and the worst hold at tt is at one of the entry's ends in runs 230, 240 and 242. Since only a route shows what the round's reroute changed, the mend is a stage after it (``eco/ends.tcl``) that times the routed wires at the three corners and pads only the ends still under 0.02 ns, with one cell beside the end's pin, so that its own route changes no other signal wire (it routes the clock port's net again, as every round does). Keeping the wires of a net whose cell is resized in place was not tried.

Release 1.4 from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 244 is ``make signoff`` from a clean clone of commit 065cc41, with build/ a link to an empty folder, on eight threads, in a checkout beside the locked limits, so that the lock check applies. It ended with exit 0 after 191 minutes, with runs 245 to 248 beside it. Release 1.2's rev A, rev A's ECO stage by stage (the edit, the three rounds, the ends stage and the finish) and rev B's layout came out byte for byte as in the build of runs 225 and 241 (their DEFs compared), and the generated signoff/ftdmx_eco_frozen.toml as committed.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - 244
     - rev A's layout checks
     - route gate pass (0 router violations, 0 of 64,564 nets unrouted, no antenna net, setup +0.126 ns, hold +0.026 ns on sign-off's parasitics); scan flush pass (16 chains, 764 shifts); reset check pass (400 core cycles, no unknown control sample)
   * - 244
     - rev B's start netlist, layout and checks
     - the start netlist proved equal to the patched synthesis (EQUIVALENT, exit 0); route gate pass (0 router violations, 0 of 58,245 nets unrouted, no antenna net, setup +0.467 ns, hold +0.069 ns); floorplan and scan targets, scan flush (16 chains) and reset check pass
   * - 244
     - pin comparisons and proof
     - 604 pins, 0 differences against rev A after the ECO and against release 1.2's rev B; the two revisions' netlists EQUIVALENT (exit 0)
   * - 244
     - ``signoff run signoff/ftdmx_eco.toml``
     - ``SIGNOFF OPEN ftdmx_eco (not signed off): 30 passed; open: goals``, on the three listed goals alone (die area 4,816,845 um2, cells added 3,048, nets rerouted 10,020); lock pass; its record check finds run 242's figures (setup +0.126 ns, hold +0.026 ns, power 171.55 mW)
   * - 244
     - ``signoff run signoff/ftdmx_b_eco.toml``
     - ``SIGNOFF OPEN ftdmx_b_eco (not signed off): 30 passed; open: goals``, on the listed die-area goal alone; lock pass; its record check finds run 228's figures
   * - 245
     - ``signoff run signoff/ftdmx_eco.toml --release`` on run 244, in the same checkout
     - SIGNOFF FAIL, 30 passed; failed: goals alone (die area, cells added 3,048, nets rerouted 10,020, all listed); the record check finds run 242's figures; 23 minutes
   * - 246
     - ``signoff run signoff/ftdmx_b_eco.toml --release`` on run 244, in the same checkout
     - SIGNOFF FAIL, 30 passed; failed: goals alone (die area, listed); the record check finds run 228's figures (setup +0.468 ns, hold +0.072 ns, power 169.73 mW); 23 minutes
   * - 247
     - ``make REV=A eco-views`` on run 244
     - written in 5 minutes; the views' SDC check passes: the flow's timer reads the writing session's worst slacks, OpenSTA within 1.7 ps of them (hold at ss), at tt reported and not judged; the views' README.rst was copied from this commit's doc/views_eco_a.rst after the run, since the clone's copy still described release 1.3.1's views
   * - 248
     - ``.ci/run`` from a clean clone of commit 81e35c7, empty HOME
     - exit 0 in 22.9 minutes, beside run 244
   * - 250
     - ``.ci/run`` from a clean clone of commit b209559, empty HOME
     - exit 0 in 24.2 minutes

Run 249 is ``make eco-sram-pin-slew REV=A`` and ``REV=B`` (commit d6b9c76) on run 244's build, the worst slew at the SRAM address and mask pins by the flow's timer on sign-off's parasitics, one corner a session: rev A 0.462 ns at ss (``g_tile[2].u_tile.g_bank[0].u_bank.u_sram/addr0[1]``), 0.277 ns at tt and 0.199 ns at ff; rev B 0.376, 0.215 and 0.151 ns.
