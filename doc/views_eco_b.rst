ftdmx rev B after the output FIFO ECO: hand-off views
======================================================

These are the hand-off views of ftdmx rev B in release 1.3.1: rev A's netlist after the output FIFO ECO of eco/README.rst (a 17th output FIFO entry and 17 output credits), laid out again at release 1.2's rev B outline, 38.08 um shorter than rev A's, with every pin where rev A has it. ``make eco-views REV=B`` writes them into build/ftdmx/views_eco_B from the layout that ``make signoff`` builds, and copies this file beside them as README.rst. They rest on commit 9be3703, built by ``make signoff`` from a clean clone with build/ a link to an empty folder (run 197), and were written by ``make eco-views REV=B`` in that build from the commit that brought these notes, whose changes since 9be3703 touch no input of the layouts (records, documents, the views target and its checks). The records are runs/eco_fifo.rst (the ECO) and runs/clock_slew.rst (release 1.3.1).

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

- ``signoff run signoff/ftdmx_b_eco.toml`` in run 197 (run 199): ``SIGNOFF OPEN ftdmx_b_eco (not signed off): 29 passed; open: goals``, the die-area goal alone, listed in signoff/pending; lock, rebuilt, levels and faults not applicable.
- ``signoff run signoff/ftdmx_b_eco.toml --release`` on the same build (run 201): ``SIGNOFF FAIL ftdmx_b_eco (not signed off): 29 passed; failed: goals``, on the listed die-area goal alone.
- Sign-off's own figures (run 199): setup +0.402, +2.698 and +3.548 ns at ss, tt and ff (functional mode), hold +0.277, +0.130 and +0.068 ns, worst register clock slew 137.1 ps (at ``u_out.g_entry[5].data[120]$_DFF_P_/CLK``, 12.9 ps under sign-off's 150 ps; release 1.3 had 162.7 ps) at tt, port skew 0.299 ns at ss, power at the workload 169.3 mW, static IR drop 0.72% (12.98 mV), 0 router violations and 0 DRC errors. Paths through an SRAM rest on the macros' typical-only Liberty with a 10% derate.

Project checks, as run
----------------------

All in run 197 (``make signoff``):

- the start netlist (rev A's netlist with its scan chains, patched as rev A's database was, eco/start_b.tcl) proved equal to the patched synthesis with ``scan_en`` and ``test_mode`` low (``make REV=B equiv-eco-start-b``): EQUIVALENT (exit 0); the same proof fails with exit 1 on a copy with one nand2 made a nor2 (``make REV=B equiv-eco-start-b-bad``, run by hand for release 1.3, runs/eco_fifo.rst).
- route gate on sign-off's parasitics (scripts/check_route.py): pass: 0 router violations, 0 of 56,659 nets unrouted, no antenna net, setup +0.402 ns and hold +0.068 ns by the flow's timer.
- scan flush of all 16 chains: pass, 16 chains, 764 shifts.
- four-state reset check on the routed netlist: pass, 400 core cycles after reset, no unknown control sample.
- pin comparison against rev A after the ECO and against release 1.2's rev B (``make eco-pin-compare``): 604 pins, 0 differences against each; west, east and south exact, north in order and at rev A's offsets.
- equivalence of this netlist with rev A's after the ECO (``make equiv-eco-revisions``): EQUIVALENT (exit 0).
- the views' SDC check (sdc_check.txt in this folder): pass, as for rev A; at tt OpenSTA reads the worst setup 43 ps higher than the flow's timer (+2.698 against +2.655 ns), from the east outputs' budget paths, and is reported there, not judged.

Open rows of signoff/pending
----------------------------

- ``ftdmx_b_eco:goals:die_area_um2``: 4,714,669 um2 against at most 3,800,000 (release 1.2's rev B outline, 28.4% utilization against the specification's 57%).
- ``check_floorplan.specified_utilization``: 28.4% against 57% (the project's own floorplan check).

Run 193's two clock slew rows were taken out in commit 9be3703, before the release build and on the first round's measurement at tt (142.6 ps at most), since sign-off fails a row under which nothing fails; runs 196 and 199 then showed the slew met.

The causes and the attempts that missed are in signoff/pending.

Not run, or resting on an estimate
----------------------------------

- The start netlist is proved equal to the patched synthesis with ``scan_en`` and ``test_mode`` low. With ``test_mode`` free that proof, and the one against the patched RTL, ended undecided (exit 2), with the core reset synchronizer's test bypass as the checker's suspect, so test-mode capture of the patched logic is not checked against the RTL.
- Every figure of a path through an SRAM (setup, hold, the timing views' arcs through the banks and tables, power) rests on the macros' typical-only Liberty, which stands in at every corner with a 10% derate early and late: an estimate.
- Sign-off proves the final netlist equal to the ECO's synthesis, and to the patched RTL, with ``scan_en`` and ``test_mode`` at 0 and the scan outputs left out (the scan flush covers the chains); of the comparison with the RTL, 920 of 32,781 compare points rest on 20,000 random cycles and are not proved.
- Power is at tt and the workload run alone; IR drop is static, with ideal supplies at the met5 feed points of signoff/ftdmx_b_sources.toml.
- The timing views hold the functional mode; shift mode is in its SDCs only.
