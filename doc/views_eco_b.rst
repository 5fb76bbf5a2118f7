ftdmx rev B after the output FIFO ECO: hand-off views
======================================================

These are the hand-off views of ftdmx rev B in release 1.4: rev A's netlist after the output FIFO ECO of eco/README.rst (a 17th output FIFO entry and 17 output credits, with the repair of a frame start that waits for the banks), laid out again at release 1.2's rev B outline, 38.08 um shorter than rev A's, with every pin where rev A has it. ``make eco-views REV=B`` writes them into build/ftdmx/views_eco_B from the layout that ``make signoff`` builds, and copies this file beside them as README.rst. They were written by ``make eco-views REV=B`` (run 237) in the build of runs 219 to 229, on run 225's layout (commit e2e23db and its successors, which change rev A's stages and records alone). The records are runs/eco_repairs.rst (release 1.4) and runs/eco_fifo.rst (the ECO).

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

- ``signoff run signoff/ftdmx_b_eco.toml --record`` (run 228): ``SIGNOFF OPEN ftdmx_b_eco (not signed off): 29 passed; open: goals``, the die-area goal alone, listed in signoff/pending; rebuilt, levels and faults not applicable.
- ``signoff run signoff/ftdmx_b_eco.toml --release`` on the same layout (run 229): ``SIGNOFF FAIL ftdmx_b_eco (not signed off): 30 passed; failed: goals``, on the listed die-area goal alone.
- Sign-off's own figures (run 228): worst setup +0.468 ns and worst hold +0.072 ns over both modes and the three corners, power at the workload 169.73 mW; the electrical check, with the SRAM address and mask pins held to 0.5 ns, passes in both modes at every corner (worst 0.376 ns at ss, at ``g_tile[2].u_tile.g_bank[0].u_bank.u_sram/addr0[0]``, by the flow's timer on sign-off's ss parasitics); clocks, routing, antenna, DRC, LVS and IR pass. Paths through an SRAM rest on the macros' typical-only Liberty with a 10% derate.
- The writing sessions' worst slacks (functional mode, sdc_check.txt): setup +0.467, +2.683 and +3.500 ns and hold +0.298, +0.134 and +0.072 ns at ss, tt and ff.

Project checks, as run
----------------------

- the start netlist proved equal to the patched synthesis with ``scan_en`` and ``test_mode`` low (``make REV=B equiv-eco-start-b``): EQUIVALENT (exit 0).
- route gate on sign-off's parasitics (``make REV=B eco-layout-checks``, run 225): pass: 0 router violations, 0 of 58,245 nets unrouted, no antenna net, setup +0.467 ns and hold +0.069 ns by the flow's timer; floorplan and scan targets pass.
- scan flush of all 16 chains: pass, 16 chains, 764 shifts; four-state reset check on the routed netlist: pass, 400 core cycles after reset, no unknown control sample (run 225).
- pin comparison against rev A after the ECO and against release 1.2's rev B (``make eco-pin-compare``, run 236): 604 pins, 0 differences against each.
- equivalence of this netlist with rev A's after the ECO (``make equiv-eco-revisions``, run 236): EQUIVALENT (exit 0).
- the views' SDC check (sdc_check.txt in this folder): pass; at tt OpenSTA reads the worst setup 3.8 ps higher than the flow's timer (+2.687 against +2.683 ns), reported there, not judged.

Open rows of signoff/pending
----------------------------

- ``ftdmx_b_eco:goals:die_area_um2``: 4,714,669 um2 against at most 3,800,000 (release 1.2's rev B outline, 28.4% utilization against the specification's 57%).
- ``check_floorplan.specified_utilization``: 28.4% against 57% (the project's own floorplan check).

The causes and the attempts that missed are in signoff/pending.

Not run, or resting on an estimate
----------------------------------

- The start netlist is proved equal to the patched synthesis with ``scan_en`` and ``test_mode`` low. With ``test_mode`` free that proof, and the one against the patched RTL, ended undecided (exit 2), with the core reset synchronizer's test bypass as the checker's suspect, so test-mode capture of the patched logic is not checked against the RTL.
- Every figure of a path through an SRAM (setup, hold, the timing views' arcs through the banks and tables, power) rests on the macros' typical-only Liberty, which stands in at every corner with a 10% derate early and late: an estimate.
- Sign-off proves the final netlist equal to the ECO's synthesis, and to the patched RTL, with ``scan_en`` and ``test_mode`` at 0 and the scan outputs left out (the scan flush covers the chains); part of the comparison with the RTL rests on random cycles and is not proved (sign-off's rtl report).
- Power is at tt and the workload run alone; IR drop is static, with ideal supplies at the met5 feed points of signoff/ftdmx_b_sources.toml.
- The timing views hold the functional mode; shift mode is in its SDCs only.
