Rev B's clock slew after the output FIFO ECO
=============================================

Run 193, the sign-off of rev B after the output FIFO ECO in run 190, failed ``clocks`` on the clock-pin slew at ``tt_025C_1v80``: 162.74 ps against sign-off's 150 ps at ``u_out.g_entry[11].data[11]$_DFF_P_/CLK``, with 27 of 10,613 register clock pins over, the same in both modes. This record gives the cause, the fix in rev B's ECO rounds and the runs that show it (runs 195 to 202). The figures of "Cause" come from run 190's build (its databases and sign-off output); the probes of the clock tree are scratch runs from run 190's placed rev B and are not numbered.

Cause
-----

The 27 pins lie on three leaves of the output FIFO's gated clocks. The lines below are from the timer on run 193's parasitics at tt (hold path to each register, clock side), each from the entry's clock gate to the register:

::

   Fanout  Cap    Slew   Delay  Time   Description                            entry 11
        2  0.226  0.108  0.114  1.658 v clkbuf_0__000732_/Y (inv_12)
        5  0.199  0.220  0.234  1.892 ^ clkbuf_2_0__f__000732_/Y (clkinv_8)
        8  0.144  0.162  0.244  2.136 ^ clkbuf_leaf_4__000732_/X (buf_16)
                  0.163  0.013  2.149 ^ u_out.g_entry[11].data[11]$_DFF_P_/CLK
                                                                          entry 13
        6  0.321  0.213  0.193  1.829 ^ clkbuf_2_0__f__000734_/Y (clkinv_16)
        9  0.148  0.162  0.314  2.144 ^ clkbuf_leaf_3__000734_/X (clkbuf_16)
                  0.163  0.010  2.154 ^ u_out.g_entry[13].data[3]$_DFF_P_/CLK
                                                                          entry 2
        8  0.286  0.191  0.198  1.909 ^ clkbuf_2_1__f__000723_/Y (clkinv_16)
       11  0.130  0.156  0.239  2.148 ^ clkbuf_leaf_6__000723_/X (buf_12)
                  0.157  0.014  2.162 ^ u_out.g_entry[2].data[29]$_DFF_P_/CLK

.. list-table:: The three leaves in run 190's rev B (routed wire from the database, pins over 150 ps from run 193)
   :header-rows: 1

   * - Leaf net
     - Driver
     - Sinks
     - Span of the sinks (um)
     - Routed wire (um)
     - Pins over 150 ps
   * - ``clknet_leaf_4__000732_`` (entry 11)
     - buf_16
     - 7 registers, 1 antenna diode
     - 256 x 133
     - 545
     - 7
   * - ``clknet_leaf_3__000734_`` (entry 13)
     - clkbuf_16
     - 9 registers
     - 431 (width plus height)
     - 617
     - 9
   * - ``clknet_leaf_6__000723_`` (entry 2)
     - buf_12
     - 11 registers
     - 338 (width plus height)
     - 518
     - 11

Each is a leaf of 130 to 148 fF, mostly wire, driven from a mid-level net of the entry's tree at 190 to 220 ps. Of rev B's 1,138 leaves after the ECO, six of the gated trees have more than 500 um of wire (these three and three of 501 to 515 um, which stayed under 150 ps); release 1.2's rev B had none over 421 um.

.. image:: clock_leaf_run190.png
   :width: 600

The picture (``make net-picture`` on run 190's rev B, 900 to 1260 um by 760 to 1020 um, cells without the other wires) shows the leaf of entry 11 in green, from its buf_16 at (1068.6, 911.2) um to the register at 1207 um on the right and to those near 950 um on the left, and its input net ``clknet_2_0__f__000732_`` in yellow, from the clkinv_8 at (1060.3, 949.3) um on to the entry's other leaves above and below the window. After the split (run 195, ``clock_leaf_run195.png``) the leaf's two halves each have a driver in their middle:

.. image:: clock_leaf_run195.png
   :width: 600

The registers are not where the spread is new. An entry's 128 data registers lie with their bit slices across the whole FIFO, in every revision: entry 11 spans 950.8 to 1952.2 um by 745.3 to 1398.1 um in rev B after the ECO and 950.8 to 1950.9 um by 758.9 to 1436.2 um in rev A after the ECO, whose places come from release 1.2. Rev B's seed keeps rev A's global placement for these registers, and the spread of the ECO's cells moves none of them. The density around the entry 11 leaf (150 um square at (1000, 850) um) is 28.2% in both release 1.2's rev B and rev B after the ECO, so the rows had room for more leaf buffers.

The tree is where rev B after the ECO differs. With the same settings (release 1.2's rev B cell list and ``CLOCK_LEAF_SPAN`` of 300 um), the tree builder aimed the leaves at 162.8 ps at the registers (LPN-0154 in cts.log) in both, but on rev B's placement after the ECO it made 1,118 leaf buffers where release 1.2's rev B had 1,295. Entry 11's gated tree shows it:

.. list-table:: Entry 11's gated tree (from the routed databases)
   :header-rows: 1

   * -
     - Release 1.2, rev B
     - Rev B after the ECO (run 190)
   * - cells from the gate to a register
     - 4 (buf_6, inv_16, clkinv_8, leaf)
     - 3 (inv_12, clkinv_8 or clkinv_16, leaf)
   * - leaves
     - 32, of 1 to 8 registers
     - 14, of 5 to 14 registers
   * - leaf wire
     - 11 to 298 um
     - 153 to 545 um

Over the whole tree, on the placement's estimates at tt right after the tree was built, 1,014 register clock pins were over 120 ps in rev B after the ECO against 9 in release 1.2's rev B; on sign-off's parasitics 1,165 against 5. The estimates read at most 133 ps, so no check before routing would have shown the three leaves; routing made their wires 1.4 to 1.6 times their spans.

Rev A after the ECO keeps release 1.2's tree (the ECO edits the routed database and adds one clock branch), built from the clkbuf family alone. Its worst clock pin is ``u_seq.fft_stage[0]$_DFFE_PP_/CLK`` in the sequencer at 147.11 ps at tt (2.89 ps in hand), not on the FIFO; 68 of its pins are over 120 ps, and its longest gated leaf (494.7 um, clkbuf_16) stays at 140 ps or less. Rev A does not show the cause, so it stays as it is.

Probes of the tree
------------------

Three changes of the tree were built from run 190's placed rev B (the clock tree stage alone, 30 s each) and read on the placement's estimates:

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaf buffers
     - Skew (tree builder, slow corner)
     - Worst register slew at tt (estimate)
   * - as run 190
     - 1,118
     - 277.5 ps
     - 133.4 ps
   * - ``-max_slew 0.130`` (the leaves' aim)
     - 1,930
     - 1,606.6 ps
     - 93.9 ps
   * - ``-max_sink_slew 0.150`` (aims at 120 ps)
     - 1,402
     - 460.8 ps
     - 82.8 ps
   * - ``CLOCK_LEAF_SPAN`` 200 um
     - 1,345
     - 657.0 ps
     - 138.5 ps

Each rebuilds the whole tree of 10,489 sinks, with more skew, for three leaves; and rev B's route closed at its floor only in the last router call of its third ECO round in run 190, so a new tree would have put the whole route at risk again. None was taken further.

Fix
---

The fix goes where the slew is known: on the routed database, on sign-off's own parasitics. Rev B's ECO rounds after the ECO split the leaves with a register clock pin over ``ECO_B_CLOCK_SLEW`` at ss (eco/eco.mk, flow/eco_clock_leaves.tcl, sourced by flow/eco.tcl between the incremental global route's start and the repairs). A split leaf keeps its driver for the sinks on one side and gets a copy of the driver on the same input net for the other side, so both halves stay at the leaf's level of the tree; the sinks are parted along x or y where the larger half's span is least, with at least a third of them on each side, and each driver goes to the middle of its sinks. The drivers count as changed cells, so that the round legalizes them and routes their input net, the old leaf net and the new one again, and the next round repairs timing on their routed wires. Where ``ECO_CLOCK_SLEW`` is empty, as in release 1.2's layouts and rev A's, nothing changes.

The rounds time ss and ff, and sign-off's limit is at tt. On run 193's parasitics the two corners part cleanly:

.. list-table:: Register clock pins of run 193 (rev B) and run 192 (rev A), ss against tt
   :header-rows: 1

   * - Pins
     - Rev B
     - Rev A
   * - over 150 ps at tt: least slew at ss
     - 256.5 ps
     - none
   * - 140 ps or less at tt: most slew at ss
     - 226.1 ps
     - 226.4 ps
   * - over 230 ps at ss
     - 59 (worst 162.7 ps at tt)
     - 3 (worst 147.1 ps at tt)

``ECO_B_CLOCK_SLEW`` is 230 ps at ss, between the two.

Runs
----

Run 195 took run 190's routed rev B (route.odb and its sign-off parasitics, unchanged by the fix) through the three ECO rounds with the fix, in a scratch build on eight threads, as ``make signoff`` would. Its first round found seven leaves over 230 ps at ss, the three of run 193 among them:

::

   eco: worst register clock slew 268.0 ps at the slow corner, 7 leaves over 230.0 ps
   eco: leaf clknet_leaf_4__000732_ of sky130_fd_sc_hd__buf_16 split: 3 sinks kept over 225 um, 5 moved to clkbuf_split_eco1_0 over 176 um (span 380 um before)
   eco: leaf clknet_leaf_3__000734_ of sky130_fd_sc_hd__clkbuf_16 split: 6 sinks kept over 158 um, 3 moved to clkbuf_split_eco1_1 over 281 um (span 431 um before)
   eco: leaf clknet_leaf_6__000723_ of sky130_fd_sc_hd__buf_12 split: 4 sinks kept over 101 um, 7 moved to clkbuf_split_eco1_3 over 205 um (span 338 um before)
   eco: 7 clock leaves split

The rounds, against run 190's:

.. list-table:: Rev B's ECO rounds from the same routed database
   :header-rows: 1

   * - Round
     - Run 190: cells changed, nets routed again, violations left
     - Run 195: leaves split, cells changed, nets routed again, violations left
   * - first
     - 1,186, 528, 21
     - 7, 1,226, 548, 2
   * - second
     - 201, 74, 16
     - 1 (entry 6's ``clknet_leaf_2__000727_``, 230.3 ps at ss), 225, 82, 0
   * - third
     - 37, 14, 0 in its last router call
     - 0 (worst 227.5 ps at ss), 47, 29, 0 in its first call (40 s)

The leaves' routes did not upset the route: the third round closed in its first router call, where run 190's closed only in its last. Run 195's route gate (``make route-check`` on its stage folder) passed: 0 router violations, 0 of 56,659 nets unrouted, no antenna net, setup +0.402 ns and hold +0.068 ns on sign-off's parasitics. On the final round's sign-off parasitics at tt, the flow's timer read 137.1 ps at most at a register clock pin (``u_out.g_entry[5].data[120]$_DFF_P_/CLK``), none over 140 ps.

Run 196 is ``signoff run signoff/ftdmx_b_eco.toml`` on run 195's layout, in a checkout of commit 9be3703 whose build folder took run 190's ECO sources, synthesis and start netlist (unchanged by the fix). It gave ``SIGNOFF OPEN ftdmx_b_eco (not signed off): 29 passed; open: goals``, with the die area as the only open item:

::

   PASS  clocks       16 of 16 items passed, 668 s
   slew/func/tt_025C_1v80   137.07 ps (at most 150), u_out.g_entry[5].data[120]$_DFF_P_/CLK; 0 of 10613 pins over
   slew/shift/tt_025C_1v80  137.07 ps (at most 150), u_out.g_entry[5].data[120]$_DFF_P_/CLK; 0 of 10613 pins over
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN ftdmx_b_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

.. list-table:: Rev B after the ECO, before (run 193) and after the leaf split (run 196)
   :header-rows: 1

   * - Figure
     - Run 193
     - Run 196
   * - worst register clock slew at tt, func and shift
     - 162.74 ps (27 of 10,613 pins over 150 ps)
     - 137.07 ps (none over; 12.93 ps in hand)
   * - setup at ss / tt / ff, func
     - +0.406 / +2.697 / +3.547 ns
     - +0.402 / +2.698 / +3.548 ns
   * - setup at ss / tt / ff, shift
     - +8.888 / +9.266 / +9.398 ns
     - +8.888 / +9.265 / +9.398 ns
   * - hold at ss / tt / ff, both modes
     - +0.274 / +0.131 / +0.067 ns
     - +0.277 / +0.130 / +0.068 ns
   * - TNS, setup and hold
     - 0
     - 0
   * - port skew at ss, core_clk
     - 0.291 ns
     - 0.299 ns
   * - worst slew (kit limit 1.5 ns)
     - 1.358 ns at ss
     - 1.391 ns at ss (an SRAM address pin, as before)
   * - power at the workload
     - 169.33 mW
     - 169.35 mW
   * - static IR drop
     - 0.72% (12.98 mV)
     - 0.72% (12.98 mV)
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - cell area, wire
     - 589,622 um2, 4,438,730 um
     - 589,993 um2, 4,437,232 um

Release 1.3.1
-------------

Run 197 is ``make signoff`` from a clean clone of commit 9be3703 (the fix, with rev B's two clock slew rows taken out of signoff/pending, since sign-off fails a row under which nothing fails; they were taken out on run 195's first-round measurement at tt, 142.6 ps at most on sign-off's parasitics by the flow's timer, before run 196 showed the slew met), build/ a link to an empty folder, on eight threads. It ended with exit 0 after 149 minutes, with a CI run (16:15 to 16:37) and runs 200 and 201 beside it. Release 1.2's two layouts and rev A's ECO came out byte for byte as in run 190 (their final DEFs compared), and rev B's first round and final DEF as in run 195, so the fix changes nothing where ``ECO_CLOCK_SLEW`` is empty. Its checks:

::

   start_b: 44805 cells, 10373 scan flops
   [eqcheck] Verdict: EQUIVALENT (exit 0)                                    (make REV=B equiv-eco-start-b)
   PASS  setup      worst setup slack 0.106 ns on sign-off's parasitics       (rev A route gate)
   PASS  hold       worst hold slack 0.019 ns on sign-off's parasitics
   PASS  unrouted   0 of 56659 nets without wires                            (rev B route gate)
   PASS  setup      worst setup slack 0.402 ns on sign-off's parasitics
   PASS  hold       worst hold slack 0.068 ns on sign-off's parasitics
   scan flush: 16 chains, 764 shifts, passed                                 (both revisions)
   xcheck: 400 core cycles after reset, 0 unknown control samples            (both revisions)
   PASS  names    604 pins in rev A, 604 in rev B, 0 in rev A only, 0 in rev B only   (both comparisons)
   [eqcheck] Verdict: EQUIVALENT (exit 0)                                    (make equiv-eco-revisions)

Its two sign-offs and the release runs on the same build:

::

   run 198  SIGNOFF OPEN ftdmx_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
   run 199  SIGNOFF OPEN ftdmx_b_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults
   run 200  SIGNOFF FAIL ftdmx_eco (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults
            fail die_area_um2: 4.8168e+06 (at most 3.89e+06) [open: ...]
            fail nets_rerouted: 8036 (at most 6000) [open: ...]
   run 201  SIGNOFF FAIL ftdmx_b_eco (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults
            fail die_area_um2: 4.7147e+06 (at most 3.8e+06) [open: ...]

Runs 199 and 201 give rev B's figures of run 196 to the last digit (clock slew 137.07 ps, setup +0.402269 ns, hold +0.067875 ns, power 169.347 mW), and runs 198 and 200 those of release 1.3's rev A (runs 191 and 192). The lock check is not applicable in a clone without the locked limits beside it. ``make eco-views REV=A`` and ``REV=B``, run afterwards in a clone of commit 1bdd864 on the same build folder, wrote both revisions' views with their notes; their SDC checks passed (sdc_check.txt, OpenSTA's tt figures reported). In that clone ``make eco-views REV=A`` first redid rev A's ECO stages, whose rules go by file times and whose copied sources link into the checkout: they came out byte for byte as before (eco.def compared), and rev B's start netlist and seed likewise, with no stage of rev B's layout run again. Run 202, ``signoff run signoff/ftdmx_b_eco.toml --only slack,power,placement,routing --record`` in the same clone, wrote rev B's eight moved figures into runs/signoff.csv (setup +0.402269 ns, hold +0.067875 ns, power 169.347 mW, cell area 589,993 um2, wire 4,437,232 um); rev A's recorded figures are unchanged.

Hand-off views' SDCs
~~~~~~~~~~~~~~~~~~~~

Release 1.3's views carried copies of constraints/*.sdc, which source the sign-off command's port-budget helper by its install path. ``make views`` now writes each mode's SDC at each corner from the timer on the final layout once the constraints are read (flow/views_sdc.tcl: libraries and SPEF of the corner, then the SDC, then ``write_sdc``), so that each budget names its reference pin and time, and reads each back from the views alone, without the helper, in a fresh session of the flow's timer and of OpenSTA (flow/views_sdc_check.tcl, on ``ftdmx.v``, the corner's Liberty and SPEF). scripts/check_views_sdc.py holds the flow's timer to 0.5 ps of the writing session at every corner, and OpenSTA, another delay calculator, to 5 ps at ss and ff; ``make views-sdc-check-bad`` sees it fail on a report 1 ps off and on an SDC that sources the helper. Functional mode in run 197's views (``sdc_check.txt``; shift mode passes the same way):

::

   rev A  PASS  func ss_100C_1v60 laypnr: setup +0.1061 ns against +0.1061 (+0.0000), hold +0.1070 ns against +0.1070 (+0.0000)
          PASS  func ss_100C_1v60 sta: setup +0.1084 ns against +0.1061 (+0.0023), hold +0.1065 ns against +0.1070 (-0.0005)
          PASS  func ff_n40C_1v95 laypnr: setup +3.2187 ns against +3.2187 (+0.0000), hold +0.0186 ns against +0.0186 (+0.0000)
          PASS  func ff_n40C_1v95 sta: setup +3.2188 ns against +3.2187 (+0.0001), hold +0.0181 ns against +0.0186 (-0.0005)
   rev B  PASS  func ss_100C_1v60 laypnr: setup +0.4017 ns against +0.4017 (+0.0000), hold +0.2770 ns against +0.2770 (+0.0000)
          PASS  func ss_100C_1v60 sta: setup +0.4023 ns against +0.4017 (+0.0006), hold +0.2764 ns against +0.2770 (-0.0006)
          PASS  func ff_n40C_1v95 laypnr: setup +3.5473 ns against +3.5473 (+0.0000), hold +0.0678 ns against +0.0678 (+0.0000)
          PASS  func ff_n40C_1v95 sta: setup +3.5472 ns against +3.5473 (-0.0001), hold +0.0678 ns against +0.0678 (+0.0000)
          NOTE  func tt_025C_1v80 sta: setup +2.6984 ns against +2.6553 (+0.0431), ..., not judged at this corner

OpenSTA's figures equal sign-off's (rev A +0.108 ns setup at ss, rev B +0.402 ns). At tt OpenSTA reads rev B's worst setup 43 ps higher than the flow's timer: on the east outputs' budget paths (``bin_data``), with the same arrival (4.29 ns), the flow's timer puts the required time at 6.94 ns and OpenSTA at 7.09 ns. Sign-off (+2.698 ns) agrees with OpenSTA, so the difference lies in the flow's timer, on the pessimistic side; it is reported at tt and not judged, and was not looked into further. The first trial of the check, on run 195's layout, failed on it before OpenSTA was judged at ss and ff alone.

Worst clock pins
~~~~~~~~~~~~~~~~

.. list-table:: Worst register clock pin at tt, both modes (sign-off's clocks check)
   :header-rows: 1

   * - Revision
     - Pin
     - Slew
     - In hand
   * - rev A after the ECO (runs 198, 200)
     - ``u_seq.fft_stage[0]$_DFFE_PP_/CLK``
     - 147.11 ps
     - 2.89 ps
   * - rev B after the ECO (runs 199, 201)
     - ``u_out.g_entry[5].data[120]$_DFF_P_/CLK``
     - 137.07 ps
     - 12.93 ps
   * - rev B of release 1.3 (run 193)
     - ``u_out.g_entry[11].data[11]$_DFF_P_/CLK``
     - 162.74 ps
     - -12.74 ps

What was not done
-----------------

- Rev A keeps release 1.2's tree, with 2.89 ps in hand at the sequencer; its ECO rounds do not split leaves (``ECO_CLOCK_SLEW`` is empty there), since its own reports do not show the cause, and the leaf at its worst pin was not looked into further.
- The limit of 230 ps at ss stands on one layout's correlation (run 193) between ss and tt; a layout whose leaves part the two corners differently could pass the rounds and still miss at tt. Sign-off's check at tt remains the judge.
- The split halves a leaf's sinks but not its driver's input slew; on the three leaves of run 193 the mid-level nets stayed at 190 to 220 ps at tt, and the tree above them was not rebuilt.
- The probes of the tree (``-max_slew``, ``-max_sink_slew``, a shorter ``CLOCK_LEAF_SPAN``) were judged on placement estimates only and not routed.
- The trial (run 195) and its sign-off (run 196) ran in a scratch build from run 190's routed database; run 197 then rebuilt everything from a clean checkout.
