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
