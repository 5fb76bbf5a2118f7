ftdmx rev A after the output FIFO ECO: hand-off views
======================================================

These notes describe the hand-off views of ftdmx rev A in release 1.3.1 (commit 9be3703). Release 1.4's rev A has no views yet, since its sign-off has not passed (README); ``make eco-views REV=A`` at this commit would write views of release 1.4's layout beside these notes, which do not describe them. The views of release 1.3.1 are: release 1.2's routed rev A with the output FIFO ECO of eco/README.rst (a 17th output FIFO entry and 17 output credits) made on its database. ``make eco-views REV=A`` writes them into build/ftdmx/views_eco_A from the layout that ``make signoff`` builds, and copies this file beside them as README.rst. They rest on commit 9be3703, built by ``make signoff`` from a clean clone with build/ a link to an empty folder (run 197), and were written by ``make eco-views REV=A`` in that build from the commit that brought these notes, whose changes since 9be3703 touch no input of the layouts (records, documents, the views target and its checks). The records are runs/eco_fifo.rst (the ECO) and runs/clock_slew.rst (release 1.3.1).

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

- ``signoff run signoff/ftdmx_eco.toml`` in run 197 (run 198): ``SIGNOFF OPEN ftdmx_eco (not signed off): 29 passed; open: goals``, the die-area goal and the ECO's bound on nets rerouted, both listed in signoff/pending; lock, rebuilt, levels and faults not applicable (a clone without the locked limits beside it, no rebuilt view, no hardened sub-block, no listed fault).
- ``signoff run signoff/ftdmx_eco.toml --release`` on the same build (run 200): ``SIGNOFF FAIL ftdmx_eco (not signed off): 29 passed; failed: goals``, on the same two listed goals alone.
- Sign-off's own figures (run 198): setup +0.108, +2.267 and +3.219 ns at ss, tt and ff (functional mode), hold +0.107, +0.019 and +0.018 ns (over the SDC's 50 ps of hold uncertainty), worst register clock slew 147.1 ps (at ``u_seq.fft_stage[0]$_DFFE_PP_/CLK``, 2.9 ps under sign-off's 150 ps) at tt, port skew 0.299 ns at ss, power at the workload 171.5 mW, static IR drop 0.71% (12.84 mV), 0 router violations and 0 DRC errors. Paths through an SRAM rest on the macros' typical-only Liberty with a 10% derate.

Project checks, as run
----------------------

All in run 197 (``make signoff``):

- route gate on sign-off's parasitics (``make REV=A eco-route-check``, scripts/check_route.py): pass: 0 router violations, 0 of 63,977 nets unrouted, no antenna net, setup +0.106 ns and hold +0.019 ns by the flow's timer.
- scan flush of all 16 chains (``make REV=A eco-scan-flush``): pass, 16 chains (15 on ``core_clk`` of 699 or 700 flops, 125 flops on ``cfg_clk``), 764 shifts.
- four-state reset check on the routed netlist (``make REV=A eco-xcheck``): pass, 400 core cycles after reset, no unknown control sample.
- equivalence of rev B's netlist after the ECO with this one (``make equiv-eco-revisions``): EQUIVALENT (exit 0).
- the views' SDC check (sdc_check.txt in this folder): pass: each of the six SDCs reads without the helper; the flow's timer gives the writing session's worst setup and hold at every corner, and OpenSTA within 5 ps of them at ss and ff.

Open rows of signoff/pending
----------------------------

- ``ftdmx_eco:goals:die_area_um2``: 4,816,845 um2 against at most 3,890,000 (release 1.2's rev A outline, 26.9% utilization against the specification's 52%).
- ``ftdmx_eco:goals:nets_rerouted``: 8,036 against the ECO's bound of 6,000; the router moves neighbours' wires to make way for the edit's 4,513 nets.
- ``check_floorplan.specified_utilization``: 26.9% against 52% (the project's own floorplan check).

The causes and the attempts that missed are in signoff/pending.

Not run, or resting on an estimate
----------------------------------

- The patched netlist is proved equal to the patched synthesis, and sign-off proves it against the patched RTL, with ``scan_en`` and ``test_mode`` low. With ``test_mode`` free the proof of rev B's start netlist, patched the same way, ended undecided (exit 2), so test-mode capture of the patched logic is not checked against the RTL.
- Every figure of a path through an SRAM (setup, hold, the timing views' arcs through the banks and tables, power) rests on the macros' typical-only Liberty, which stands in at every corner with a 10% derate early and late: an estimate.
- Sign-off proves the final netlist equal to the ECO's synthesis, and to the patched RTL, with ``scan_en`` and ``test_mode`` at 0 and the scan outputs left out (the scan flush covers the chains); of the comparison with the RTL, 920 of 32,781 compare points rest on 20,000 random cycles and are not proved.
- Power is at tt and the workload run alone; IR drop is static, with ideal supplies at the met5 feed points of signoff/ftdmx_sources.toml.
- The timing views hold the functional mode; shift mode is in its SDCs only.
