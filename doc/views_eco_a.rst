ftdmx rev A after the output FIFO ECO: hand-off views
======================================================

These are the hand-off views of ftdmx rev A in release 1.4: release 1.2's routed rev A with the output FIFO ECO of eco/README.rst (a 17th output FIFO entry and 17 output credits, with the repair of a frame start that waits for the banks) made on its database, with the SRAM address and mask pins held to 0.5 ns. ``make eco-views REV=A`` writes them into build/ftdmx/views_eco_A from the layout that ``make signoff`` builds, and copies this file beside them as README.rst. They were written by ``make eco-views REV=A`` (run 247) in the build of run 244, ``make signoff`` from a clean clone of commit 065cc41 with build/ a link to an empty folder. The records are runs/eco_repairs.rst (release 1.4) and runs/eco_fifo.rst (the ECO).

Files
-----

- ``ftdmx.gds``: the final layout, streamed by KLayout with the kit's cell and SRAM layouts.
- ``ftdmx.lef``: the abstract: signal pins, the VDD and VSS pins on met5, and obstructions from li1 to met5.
- ``ftdmx.v``: the routed netlist, without tap, fill and decap cells.
- ``ftdmx_ss_100C_1v60.lib``, ``ftdmx_tt_025C_1v80.lib``, ``ftdmx_ff_n40C_1v95.lib``: timing models of the functional mode, each written in a session with that corner alone, on sign-off's parasitics and from the SDC without its driving cells.
- ``ftdmx_<corner>.spef``: sign-off's parasitics of each corner.
- ``ftdmx_func_<corner>.sdc``, ``ftdmx_shift_<corner>.sdc``: each mode's constraints at each corner, written by the timer from the final layout after the constraints were read, with the port budgets as resolved values (a reference pin and a time). They need no helper. Sign-off picks each budget's reference pin in its session of each corner, so the SDC of each corner is the one to read with that corner's Liberty and SPEF.
- ``sdc_check.txt``: each SDC read again from ``ftdmx.v``, the corner's Liberty and SPEF alone, in a fresh session of the flow's timer and of OpenSTA, with their worst setup and hold against those of the session that wrote it (tolerance 0.5 ps for the flow's timer, 5 ps for OpenSTA).
- ``views_<corner>.log``, ``sdc_<mode>_<corner>.log``, ``check_<timer>_<mode>_<corner>.log``: the sessions' logs.

Sign-off
--------

- ``signoff run signoff/ftdmx_eco.toml`` in run 244: ``SIGNOFF OPEN ftdmx_eco (not signed off): 30 passed; open: goals``, the die-area goal and the ECO's bounds on cells added and nets rerouted, all listed in signoff/pending; the lock check applies; rebuilt, levels and faults not applicable (no rebuilt view, no hardened sub-block, no listed fault).
- ``signoff run signoff/ftdmx_eco.toml --release`` on the same build (run 245): ``SIGNOFF FAIL ftdmx_eco (not signed off): 30 passed; failed: goals``, on the three listed goals alone.
- Sign-off's own figures (run 245): worst setup +0.126 ns (ss) and worst hold +0.026 ns (tt, at ``u_out.g_entry[15].data[18]`` SCD) over both modes and the three corners, with the SDC's 50 ps of hold uncertainty; worst register clock-pin slew 131.1 ps at tt; port skew 0.339 ns at ss; power at the workload 171.55 mW; static IR drop 0.71% (12.8 mV); 0 router violations, 0 DRC errors, LVS clean. The electrical check, with the SRAM address and mask pins held to 0.5 ns, passes in both modes at every corner: the worst of those pins is 0.462 ns at ss (``g_tile[2].u_tile.g_bank[0].u_bank.u_sram/addr0[1]``), 0.277 ns at tt and 0.199 ns at ff (``make eco-sram-pin-slew``). Paths through an SRAM rest on the macros' typical-only Liberty with a 10% derate.
- The writing sessions' worst slacks (functional mode, sdc_check.txt): setup +0.126, +2.440 and +3.352 ns and hold +0.075, +0.026 and +0.026 ns at ss, tt and ff.

Project checks, as run
----------------------

All in run 244 (``make signoff``):

- route gate on sign-off's parasitics (``make REV=A eco-layout-checks``): pass: 0 router violations, 0 of 64,564 nets unrouted, no antenna net, setup +0.126 ns and hold +0.026 ns by the flow's timer.
- scan flush of all 16 chains: pass, 16 chains (15 on ``core_clk`` of 699 or 700 flops, 125 flops on ``cfg_clk``), 764 shifts; four-state reset check on the routed netlist: pass, 400 core cycles after reset, no unknown control sample.
- equivalence of rev B's netlist after the ECO with this one (``make equiv-eco-revisions``): EQUIVALENT (exit 0).
- the views' SDC check (sdc_check.txt in this folder, run 247): pass; OpenSTA within 2 ps of the writing session at every corner (at tt reported, not judged).

Open rows of signoff/pending
----------------------------

- ``ftdmx_eco:goals:die_area_um2``: 4,816,845 um2 against at most 3,890,000 (release 1.2's rev A outline, 26.9% utilization against the specification's 52%).
- ``ftdmx_eco:goals:cells_added``: 3,048 against the ECO's bound of 2,500; the patch copies the waiting-start repair's cones into the sequencer (2,234 cells made by the edit).
- ``ftdmx_eco:goals:nets_rerouted``: 10,020 against the ECO's bound of 6,000; the router moves neighbours' wires to make way for the edit's nets.
- ``check_floorplan.specified_utilization``: 26.9% against 52% (the project's own floorplan check).

The causes and the attempts that missed are in signoff/pending.

Not run, or resting on an estimate
----------------------------------

- The patched netlist is proved equal to the patched synthesis, and sign-off proves it against the patched RTL, with ``scan_en`` and ``test_mode`` low. With ``test_mode`` free the proof of rev B's start netlist, patched the same way, ended undecided (exit 2), so test-mode capture of the patched logic is not checked against the RTL.
- Every figure of a path through an SRAM (setup, hold, the timing views' arcs through the banks and tables, power) rests on the macros' typical-only Liberty, which stands in at every corner with a 10% derate early and late: an estimate.
- Sign-off proves the final netlist equal to the ECO's synthesis, and to the patched RTL, with ``scan_en`` and ``test_mode`` at 0 and the scan outputs left out (the scan flush covers the chains); part of the comparison with the RTL rests on random cycles and is not proved (sign-off's rtl report).
- Power is at tt and the workload run alone; IR drop is static, with ideal supplies at the met5 feed points of signoff/ftdmx_sources.toml.
- The timing views hold the functional mode; shift mode is in its SDCs only.
