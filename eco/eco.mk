# Functional ECO of release 1.2: a 17th output FIFO entry and 17 credits (eco/README.rst).
# rtl/, tb/ and model/ stay as release 1.2 has them; the patches apply to copies in $(ECO_SRC).
# Rev A takes the change on its routed database of release 1.2; rev B is laid out again from
# rev A's netlist after the ECO, as release 1.2's rev B is laid out from rev A's netlist.
ECO_SRC = $(BUILD)/eco_src
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RUNS = eco/bench_plusargs.txt
ECO_DESIGN_JSON = $(ECO_SRC)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-model-test eco-synth

# The patched copies, made again whenever a patch or a source changes.
$(ECO_SRC)/sources.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_RUNS) $(DESIGN_JSON) $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py),eco-sources)

$(ECO_DESIGN_JSON): $(ECO_SRC)/sources.sha eco/design_json.py
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	ln -s $(CURDIR)/tests $(ECO_SRC)/tests
	for p in $(ECO_PATCHES); do \
	  if [ -s $$p ]; then patch -s -p1 -d $(ECO_SRC) < $$p || exit 1; fi; \
	done
	! find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep .
	python3 eco/design_json.py --in $(DESIGN_JSON) --prefix $(ECO_SRC) --runs $(ECO_RUNS) --out $@

eco-sources: $(ECO_DESIGN_JSON)

eco-model-test: $(ECO_DESIGN_JSON)
	cd $(ECO_SRC) && python3 model/test_model.py

# synthesis of the patched RTL with release 1.2's script and settings
ECO_SYNTH_DIR = $(BUILD)/eco_synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_SYNTH_DIR)/synth.sha: FORCE $(SRAM_LIBS) $(ECO_DESIGN_JSON)
	$(call stamp,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF),$(TOP) $(LANES) $(DONT_USE_CELLS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.sha
	@mkdir -p $(ECO_SYNTH_DIR)/reports
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" RTL_FILES="$(ECO_RTL_FILES)" SDC=constraints/func.sdc \
	SYNTH_REPORTS=$(ECO_SYNTH_DIR)/reports NETLIST=$@.tmp \
	  /usr/bin/time -f 'eco synth: %e s, %M kB' $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@tail -1 $(ECO_SYNTH_DIR)/synth.log
	mv $@.tmp $@

eco-synth: $(ECO_NETLIST)

# Rev A: its routed database of release 1.2 is the start
ECO_DIR = $(BUILD)/eco_$(REV)
ECO_START = $(STAGE_DIR)/eco
ECO_CONFIG = signoff/$(SIGNOFF_NAME)_eco.toml
ECO_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

.PHONY: eco-netlist eco-edit eco-layout eco-gds eco-signoff-revision eco-signoff

# bin_ready reaches the FIFO's clock gates with about 2 ns left once the tree's latency is in,
# and synthesis, timing with ideal clocks, put it at the start of their enable cones.
ECO_LATE_PORT = bin_ready

# the units that eco/rtl.patch changes; every output of theirs to the other units is a register
ECO_UNITS = u_seq u_out

$(ECO_DIR)/patch.sha: FORCE
	$(call stamp,eco/netlist_patch.py,ECO_LATE_PORT=$(ECO_LATE_PORT) ECO_UNITS=$(ECO_UNITS))

# Both revisions take rev A's chain insertions, so that their netlists stay equal.
ECO_SCAN_PLAN = $(BUILD)/eco_A/scan.tcl

# rev B's start netlist after the ECO (eco/start_b.tcl)
ECO_B_START = $(BUILD)/eco_B/patched.v

# Sign-off limits the clock-pin slew to 150 ps at the typical corner. Rev B's tree after the
# ECO gives the output FIFO's entries, whose registers lie with their bits across the FIFO, a
# few leaves of 500 to 620 um of wire behind mid-level nets near 200 ps (run 193: 27 pins over
# 150 ps, up to 162.7 ps, on three leaves). On run 193's parasitics every pin over 150 ps at
# tt was at 256.5 ps or more at ss, and every pin at 140 ps or less at tt at 226.1 ps or less,
# so the ECO rounds split the leaves with a pin over 230 ps at ss (flow/eco_clock_leaves.tcl).
# Rev A's rounds do too since release 1.4, whose sign-off found 3 pins of the sequencer's leaf
# at u_seq.fft_stage[0] at 154.94 ps at tt and 260 ps at ss (run 224).
ECO_CLOCK_LEAF_SLEW = 0.230

# Both revisions' ECO routes and finishes share these.
# The edit's and the rounds' routes hold the wires of the nets that they do not change, where
# the router allows ($(ECO_WIRE_HOOKS)): run 175 rerouted 10,650 nets, about 5,600 of them
# neighbours that the router moved.
ECO_HOLD_WIRES = 1
# antenna repair and fill
# Violations that the rounds leave are taken up with the nets around them (eco/finish.tcl).
ECO_FINISH_CALLS = 3
ECO_FINISH_REACH = 10
export ECO_FINISH_CALLS ECO_FINISH_REACH

ifneq ($(REV),B)

# the netlist of the routed start and the patch against the resynthesized netlist
$(ECO_DIR)/start.v: $(ECO_START).odb
	@mkdir -p $(ECO_DIR)
	MACRO_LEFS="$(ECO_LEFS)" DEF_IN=$(ECO_START).def NETLIST_OUT=$@ \
	  $(PNR_RUN) -log $(ECO_DIR)/start_netlist.log flow/write_netlist.tcl > /dev/null

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/start.v $(ECO_NETLIST) $(ECO_DIR)/patch.sha
	python3 eco/netlist_patch.py --old $(ECO_DIR)/start.v --new $(ECO_NETLIST) --liberty $(SLOW_LIB) --late $(ECO_LATE_PORT) \
	  --units $(ECO_UNITS) --def $(ECO_START).def --tcl $@ --summary $(ECO_DIR)/patch.json

$(BUILD)/eco_A/scan.tcl: $(BUILD)/eco_A/patch.tcl eco/scan_plan.py
	$(SCAN_CHAIN_RUN) --def $(BUILD)/$(CANDIDATE)_A/eco.def $(SCAN_DOMAINS) \
	  --json $(BUILD)/eco_A/start_chains.json --table $(BUILD)/eco_A/start_chains.txt > $(BUILD)/eco_A/start_chains.log
	python3 eco/scan_plan.py --chains $(BUILD)/eco_A/start_chains.json --patch $(BUILD)/eco_A/patch.json \
	  --def $(BUILD)/$(CANDIDATE)_A/eco.def --tcl $@

eco-netlist: $(ECO_DIR)/patch.tcl $(ECO_SCAN_PLAN)

# the edit: patch, clock branch, scan, placement of the new cells and their route
# Cells that rev A's edit, rounds and finish add and that lie in a placement region when they
# are legalized join its group (REGION_JOIN, flow/lib.tcl): they are the ECO's cells and their
# buffers, among port buffers that stand as routed. Rev B's whole flow names the sequencer's
# region alone (ECO_B_REGION_JOIN): with every region named, its port buffers at the raw pins
# joined the feedthrough regions, and its clock tree stage added 2,185 buffers and 280 hold
# buffers, 145 of them beside those pins, against 987 and 133 (runs 217 and 219).
ECO_REGION_JOIN = sequencer csr feed_west feed_east
ECO_PNR_ENV = $(PNR_ENV) MACRO_LIBS="$(PIN_SLEW_LIBS)" STAGE_DIR=$(ECO_DIR) $(CORNER_ENV) REGION_JOIN="$(ECO_REGION_JOIN)"

# Target density of the new cells' placement, and the detailed router's calls on the edit.
ECO_PLACE_DENSITY = 0.62
ECO_ROUTE_CALLS = 3
# The edit's setup repair works on placement estimates, which read the clock-gate enables
# 3.3 ns better than sign-off's extraction of the routed edit did (-0.69 against -4.00 ns).
ECO_EDIT_SETUP_MARGIN = 2.5
ECO_EDIT_SETTINGS = ECO_PLACE_DENSITY ECO_ROUTE_CALLS ECO_EDIT_SETUP_MARGIN ECO_HOLD_WIRES
export $(ECO_EDIT_SETTINGS)

# settings stamps: the edit runs again when its script or a setting that it reads changes, and
# the rounds and the finish when theirs do
$(ECO_DIR)/settings.sha: FORCE $(PIN_SLEW_LIBS)
	$(call stamp,eco/functional.tcl $(FLOW_TCL) $(ECO_WIRE_HOOKS) $(PIN_SLEW_LIBS),$(foreach v,$(ECO_EDIT_SETTINGS) $(ECO_SETTINGS) $(ROUTE_SETTINGS) ROUTE_ADJUSTMENT ECO_REGION_JOIN,$(v)=$($(v))))

$(ECO_DIR)/rounds.sha: FORCE
	$(call stamp,eco/repair.tcl $(FLOW_TCL) $(ECO_WIRE_HOOKS) flow/eco.tcl flow/eco_clock_leaves.tcl $(ECO_HOOKS) $(PIN_SLEW_LIBS),$(foreach v,$(ECO_SETTINGS) $(ROUTE_SETTINGS) ROUTE_ADJUSTMENT ECO_HOLD_WIRES ECO_REPAIR_MARGIN ECO_ROUND_HOLD_MARGIN ECO_REGION_JOIN ECO_CLOCK_LEAF_SLEW ECO_TT_CORNERS,$(v)=$($(v))))

$(ECO_DIR)/finish.sha: FORCE
	$(call stamp,eco/finish.tcl $(FLOW_TCL) $(ECO_WIRE_HOOKS) $(PIN_SLEW_LIBS),$(foreach v,$(ROUTE_SETTINGS) ECO_HOLD_WIRES ECO_FINISH_CALLS ECO_FINISH_REACH ECO_REGION_JOIN,$(v)=$($(v))))

$(ECO_DIR)/edit.odb: $(ECO_DIR)/patch.tcl $(ECO_SCAN_PLAN) $(ECO_DIR)/settings.sha $(FLOW_TCL)
	$(ECO_PNR_ENV) DB_IN=$(ECO_START).odb ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_SCAN=$(ECO_SCAN_PLAN) ECO_OUT=edit \
	  /usr/bin/time -f 'eco edit: %e s, %M kB' $(PNR_RUN) -log $(ECO_DIR)/edit.log eco/functional.tcl \
	  > /dev/null 2> $(ECO_DIR)/edit.time || { grep -E 'Error|ERROR' $(ECO_DIR)/edit.log | tail -5; tail -3 $(ECO_DIR)/edit.time; exit 1; }
	@cat $(ECO_DIR)/edit.time

eco-edit: $(ECO_DIR)/edit.odb

# repair rounds on sign-off's parasitics of the stage before, each from flow/eco.tcl
# eco_parasitics STAGE
define eco_parasitics
$(ECO_DIR)/$(1)_signoff/parasitics/$(SLOW_CORNER).spef: $(ECO_DIR)/$(1).odb $(ECO_NETLIST) $(SRAM_LEFS) $(PIN_SLEW_LIBS)
	$(SIGNOFF_RUN) $(ECO_CONFIG) -D layout=$(ECO_DIR) -D final=$(1) --only parasitics \
	  --out $(ECO_DIR)/$(1)_signoff > $(ECO_DIR)/$(1)_signoff.log 2>&1 || { tail -5 $(ECO_DIR)/$(1)_signoff.log; exit 1; }
	test -s $$@
endef

# eco_round STAGE, FROM, MARGIN, ELECTRICAL_ONLY, further settings
define eco_round
$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(2).odb $(ECO_DIR)/$(2)_signoff/parasitics/$(SLOW_CORNER).spef $(ECO_DIR)/rounds.sha
	$(ECO_PNR_ENV) DB_IN=$(ECO_DIR)/$(2).odb ECO_SPEF_DIR=$(ECO_DIR)/$(2)_signoff/parasitics SLOW_CORNER=$(SLOW_CORNER) \
	  FAST_CORNER=$(FAST_CORNER) ECO_OUT=$(1) ECO_SETUP_MARGIN=$(3) ECO_ELECTRICAL_ONLY=$(4) ECO_HOLD_MARGIN=$(ECO_ROUND_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_LEAF_SLEW) $(5) \
	  /usr/bin/time -f '$(1): %e s, %M kB' $(PNR_RUN) -log $(ECO_DIR)/$(1).log eco/repair.tcl \
	  > /dev/null 2> $(ECO_DIR)/$(1).time || { grep -E 'Error|ERROR' $(ECO_DIR)/$(1).log | tail -5; tail -3 $(ECO_DIR)/$(1).time; exit 1; }
	@cat $(ECO_DIR)/$(1).time
endef

# The copied cones come from synthesis without the layout's timing repair, so two rounds of
# the release flow's ECO run on them (eco/repair.tcl), each on sign-off's parasitics of the
# round before. A third round repairs slew, load and the setup of failing paths alone, by a few
# of their cells (eco/repair.tcl), since the second round's reroute left rev A one net over its
# load limit and two pins over the slew limit (run 173), then one end 0.274 ns short (run 218),
# and a third round of every repair broke more than it mended (run 174).
ECO_REPAIR_MARGIN = 0.1
# Hold is repaired against sign-off's own check, whose margin is the SDC's 50 ps of hold
# uncertainty, just under 0: at 0.02 ns the router's repair also padded ends that met hold for
# coupling that sign-off does not count (RSZ-9495), and run 175's rounds added 677 hold
# buffers, 3 of them for ends that missed hold.
ECO_ROUND_HOLD_MARGIN = -0.001
ECO_LAST_ROUND = repair3
$(eval $(call eco_parasitics,edit))
$(eval $(call eco_round,repair1,edit,$(ECO_REPAIR_MARGIN),0))
$(eval $(call eco_parasitics,repair1))
$(eval $(call eco_round,repair2,repair1,$(ECO_REPAIR_MARGIN),0))
$(eval $(call eco_parasitics,repair2))
# The last round times tt as well, since the new entry's scan inputs are nearest to hold there.
# It keeps the rounds' hold margin, and the ends stage below takes up what its reroute moves.
ECO_TT_CORNERS = CORNERS="slow fast typ" TYP_LIB=$(subst ss_100C_1v60,tt_025C_1v80,$(SLOW_LIB)) TYP_CORNER=tt_025C_1v80
$(eval $(call eco_round,repair3,repair2,$(ECO_REPAIR_MARGIN),1,$(ECO_TT_CORNERS)))
$(eval $(call eco_parasitics,$(ECO_LAST_ROUND)))

# The ends stage (eco/ends.tcl) puts one cell ahead of each end whose hold slack is under
# ECO_ENDS_HOLD_MARGIN at ss, ff or tt on sign-off's parasitics of the last round. The round
# times the cells it resizes on their old wires and then routes their nets again, which moved
# one end of entry 15 by 40 ps at tt (runs/eco_repairs.rst). The next end lies at 0.025 ns (run 241),
# so 0.02 ns keeps the stage to the ends that the reroute left short.
ECO_ENDS_HOLD_MARGIN = 0.02
ECO_ENDS_SETUP_MARGIN = 0.5
ECO_ENDS_CELLS = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
ECO_ENDS_SETTINGS = ECO_ENDS_HOLD_MARGIN ECO_ENDS_SETUP_MARGIN ECO_ENDS_CELLS
export $(ECO_ENDS_SETTINGS)

$(ECO_DIR)/ends.sha: FORCE
	$(call stamp,eco/ends.tcl flow/eco.tcl $(FLOW_TCL) $(ECO_WIRE_HOOKS) $(PIN_SLEW_LIBS),$(foreach v,$(ECO_ENDS_SETTINGS) $(ROUTE_SETTINGS) ECO_ROUTE_ADJUSTMENT ECO_HOLD_WIRES ECO_REGION_JOIN ECO_TT_CORNERS,$(v)=$($(v))))

$(ECO_DIR)/ends.odb: $(ECO_DIR)/$(ECO_LAST_ROUND).odb $(ECO_DIR)/$(ECO_LAST_ROUND)_signoff/parasitics/$(SLOW_CORNER).spef $(ECO_DIR)/ends.sha
	$(ECO_PNR_ENV) DB_IN=$(ECO_DIR)/$(ECO_LAST_ROUND).odb ECO_SPEF_DIR=$(ECO_DIR)/$(ECO_LAST_ROUND)_signoff/parasitics SLOW_CORNER=$(SLOW_CORNER) \
	  FAST_CORNER=$(FAST_CORNER) ECO_OUT=ends ECO_SETUP_MARGIN=$(ECO_REPAIR_MARGIN) ECO_HOLD_MARGIN=$(ECO_ENDS_HOLD_MARGIN) ECO_CLOCK_SLEW= $(ECO_TT_CORNERS) \
	  /usr/bin/time -f 'ends: %e s, %M kB' $(PNR_RUN) -log $(ECO_DIR)/ends.log eco/ends.tcl \
	  > /dev/null 2> $(ECO_DIR)/ends.time || { grep -E 'Error|ERROR' $(ECO_DIR)/ends.log | tail -5; tail -3 $(ECO_DIR)/ends.time; exit 1; }
	@grep '^ends:' $(ECO_DIR)/ends.log
	@cat $(ECO_DIR)/ends.time

$(ECO_DIR)/eco.odb: $(ECO_DIR)/ends.odb $(ECO_DIR)/finish.sha
	$(ECO_PNR_ENV) DB_IN=$(ECO_DIR)/ends.odb ECO_FROM=ends ECO_OUT=eco \
	  /usr/bin/time -f 'eco finish: %e s, %M kB' $(PNR_RUN) -log $(ECO_DIR)/eco.log eco/finish.tcl \
	  > /dev/null 2> $(ECO_DIR)/eco.time || { grep -E 'Error|ERROR' $(ECO_DIR)/eco.log | tail -5; tail -3 $(ECO_DIR)/eco.time; exit 1; }
	@cat $(ECO_DIR)/eco.time

$(eval $(call eco_parasitics,eco))

# final checks of the ECO'd layout: the route gate, the GDS and the frozen table
ECO_REPORT_SPEF_DIR = $(ECO_DIR)/eco_signoff/parasitics

eco-route-report: $(ECO_DIR)/eco.odb $(ECO_REPORT_SPEF_DIR)/$(SLOW_CORNER).spef
	$(ECO_PNR_ENV) DB_IN=$(ECO_DIR)/eco.odb REPORT_SPEF_DIR=$(ECO_REPORT_SPEF_DIR) SLOW_CORNER=$(SLOW_CORNER) FAST_CORNER=$(FAST_CORNER) \
	  $(PNR_RUN) -log $(ECO_DIR)/route_report.log flow/route_report.tcl > /dev/null

eco-route-check: eco-route-report
	python3 scripts/check_route.py --drc $(ECO_DIR)/eco_drc.rpt --def $(ECO_DIR)/eco.def --report $(ECO_DIR)/route_report.log \
	  --name check_route_eco $(if $(wildcard signoff/pending),--pending signoff/pending)

ECO_GDS_ARGS = $(subst --def $(STAGE_DIR)/eco.def,--def $(ECO_DIR)/eco.def,$(GDS_ARGS))
$(ECO_DIR)/final.gds: $(ECO_DIR)/eco.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_GDS_ARGS) --out $@ > $(ECO_DIR)/gds.log 2>&1 || { tail -5 $(ECO_DIR)/gds.log; exit 1; }

eco-gds: $(ECO_DIR)/final.gds

# The frozen table lists what the ECO added, removed, resized or moved, from the two DEFs.
ECO_FROZEN = signoff/$(SIGNOFF_NAME)_eco_frozen.toml
$(ECO_FROZEN): $(ECO_DIR)/eco.odb eco/frozen_table.py
	python3 eco/frozen_table.py --start $(ECO_START).def --final $(ECO_DIR)/eco.def \
	  --start-path build/ftdmx/$(CANDIDATE)_$(REV)/eco.def --out $@

eco-layout: $(ECO_DIR)/eco.odb $(ECO_DIR)/final.gds $(ECO_FROZEN)

# the layout's own checks: the route gate, the scan flush and the four-state reset check
eco-layout-checks: eco-layout
	$(MAKE) REV=A eco-route-check eco-scan-flush eco-xcheck

eco-scan-flush: $(ECO_DIR)/eco.odb
	$(MAKE) REV=A scan-flush SCAN_DEF=$(ECO_DIR)/eco.def SCAN_DIR=$(CHECKS_DIR)/scan_eco_A

$(ECO_DIR)/eco.v: $(ECO_DIR)/eco.odb
	MACRO_LEFS="$(ECO_LEFS)" DEF_IN=$(ECO_DIR)/eco.def NETLIST_OUT=$@ \
	  $(PNR_RUN) -log $(ECO_DIR)/eco_netlist.log flow/write_netlist.tcl > /dev/null

eco-xcheck: $(ECO_DIR)/eco.v
	$(MAKE) REV=A xcheck-netlist XCHECK_NETLIST=$(ECO_DIR)/eco.v XCHECK_DIR=$(CHECKS_DIR)/xcheck_eco_A

# hand-off views of rev A after the ECO, by the release's views target on the ECO's layout, with
# their notes (doc/views_eco_a.rst) as the views' README.rst
# The sub-make takes the ECO's database as made: with its stage folder, the release flow's rules
# would make it again from a floorplan.
eco-views: $(ECO_DIR)/final.gds
	$(MAKE) REV=A views STAGE_DIR=$(ECO_DIR) VIEW_DIR=$(BUILD)/views_eco_A SIGNOFF_CONFIG=$(ECO_CONFIG) LAYOUT_SRAM_LIBS='$(PIN_SLEW_LIBS)' \
	  VIEW_NOTES=doc/views_eco_a.rst -o $(ECO_DIR)/eco.odb -o $(ECO_DIR)/final.gds

else ifeq ($(ECO_B_SUBMAKE),)

# Rev B: rev A's netlist with its scan chains (the start of release 1.2's rev B), patched as
# rev A's database was (eco/start_b.tcl), then rev B's release flow from the floorplan, at
# release 1.2's rev B outline and seeded from rev A's placement after the ECO. The scan
# outputs' assignments are left out of the patch's copy of the netlist, since the patch
# changes no port; the patch's places are rev A's global placement.
ECO_B_SEED = $(ECO_DIR)/seed.def
ECO_B_OUTLINE = $(BUILD)/$(CANDIDATE)_B/floorplan.def

$(ECO_DIR)/patch_old.v: $(SCAN_NETLIST_A)
	@mkdir -p $(ECO_DIR)
	sed '/^ *assign scan_out/d' $< > $@

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch_old.v $(ECO_NETLIST) $(ECO_DIR)/patch.sha
	python3 eco/netlist_patch.py --old $(ECO_DIR)/patch_old.v --new $(ECO_NETLIST) --liberty $(SLOW_LIB) --late $(ECO_LATE_PORT) \
	  --units $(ECO_UNITS) --def $(SEED_A) --tcl $@ --summary $(ECO_DIR)/patch.json

$(BUILD)/eco_A/patch.tcl $(BUILD)/eco_A/scan.tcl:
	$(MAKE) REV=A $@

$(ECO_DIR)/start.sha: FORCE
	$(call stamp,eco/start_b.tcl,start_b)

$(ECO_B_START): $(ECO_DIR)/patch.tcl $(ECO_SCAN_PLAN) $(SCAN_NETLIST_A) $(ECO_DIR)/start.sha
	MACRO_LEFS="$(ECO_LEFS)" MACRO_LIBS="$(SRAM_LIBS)" NETLIST=$(SCAN_NETLIST_A) ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  ECO_SCAN=$(ECO_SCAN_PLAN) NETLIST_OUT=$@.tmp $(PNR_RUN) -log $(ECO_DIR)/patched.log eco/start_b.tcl > /dev/null \
	  || { grep -E 'start_b|Error|ERROR' $(ECO_DIR)/patched.log | tail -5; exit 1; }
	@grep '^start_b:' $(ECO_DIR)/patched.log
	mv $@.tmp $@

eco-netlist: $(ECO_B_START)

# the start netlist proved equal to the patched synthesis (tools/equiv.mk), and the proof seen
# to fail on a bad copy
equiv-eco-start-b equiv-eco-start-b-bad: $(ECO_B_START) $(ECO_NETLIST) $(ECO_DESIGN_JSON)

# The seed: rev A's global placement for the cells of rev A's netlist, and rev A's placement
# after its edit for the ECO's cells. The rounds move only the cells they resize (37 of the
# ECO's 2,125 cells in run 209, by 7 um at the median and 15.9 um at most) and the finish none,
# so rev B starts beside rev A's rounds.
ECO_A_SEED_STAGE = edit

$(BUILD)/eco_A/eco.odb:
	$(MAKE) REV=A eco-layout

$(BUILD)/eco_A/$(ECO_A_SEED_STAGE).odb:
	$(MAKE) REV=A $@

$(ECO_B_SEED): $(ECO_B_START) $(BUILD)/eco_A/$(ECO_A_SEED_STAGE).odb eco/seed_def.py
	python3 eco/seed_def.py --global $(SEED_A) --eco $(BUILD)/eco_A/$(ECO_A_SEED_STAGE).def --netlist $(ECO_B_START) \
	  --patch-a $(BUILD)/eco_A/patch.tcl --patch-b $(ECO_DIR)/patch.tcl --out $@

# The patch's cells are spread by incremental global placement from their seeds, every other
# cell held (flow/place.tcl), as rev A's edit spreads them: seeded at rev A's places and only
# legalized, they doubled the global-route overflow of release 1.2's rev B over the output
# FIFO (1,892 gcell-edge tracks against 647 at (1500 to 1650, 850 to 1050) um), and spread,
# 1,364 (run 183).
ECO_B_SPREAD = eco_* u_*.eco_*

# the placement regions in which rev B's cells of no group join the region's group (see
# ECO_REGION_JOIN)
ECO_B_REGION_JOIN = sequencer

# release 1.2's rev B floorplan, whose outline the layout keeps
$(ECO_B_OUTLINE): $(SCAN_NETLIST_A)
	$(MAKE) REV=B floorplan


# rev B's release flow in $(ECO_DIR), with the patched netlist checked against the patched
# synthesis, the ECO's sign-off configuration for the rounds' parasitics, and names of its own
# for the route gate. The sub-make has none of the rules above or of rev A's netlist, so that
# none of them can run with its stage folder.
ECO_B_LAYOUT = $(MAKE) REV=B ECO_B_SUBMAKE=1 STAGE_DIR=$(ECO_DIR) LAYOUT_NETLIST=$(ECO_B_START) SEED_DEF=$(ECO_B_SEED) SEED_SPREAD='$(ECO_B_SPREAD)' \
	ECO_CLOCK_SLEW=$(ECO_CLOCK_LEAF_SLEW) LAYOUT_SRAM_LIBS='$(PIN_SLEW_LIBS)' REGION_JOIN=$(ECO_B_REGION_JOIN) ECO_FINISH=eco/finish.tcl \
	OUTLINE_DEF=$(ECO_B_OUTLINE) SIGNOFF_CONFIG=$(ECO_CONFIG) FLOORPLAN_CHECK_NETLIST=$(ECO_NETLIST) \
	ROUTE_CHECK_NAME=check_route_eco_b

eco-layout: $(ECO_B_START) $(ECO_B_SEED) $(ECO_B_OUTLINE) $(ECO_NETLIST) $(PIN_SLEW_LIBS)
	$(ECO_B_LAYOUT) gds

eco-gds: eco-layout

# Only the placed layout, to judge it before the clock tree and route
eco-place: $(ECO_B_START) $(ECO_B_SEED) $(ECO_B_OUTLINE) $(PIN_SLEW_LIBS)
	$(ECO_B_LAYOUT) place groute

eco-layout-checks: eco-layout
	$(ECO_B_LAYOUT) check-floorplan route-check
	$(ECO_B_LAYOUT) scan-flush SCAN_DEF=$(ECO_DIR)/eco.def SCAN_DIR=$(CHECKS_DIR)/scan_eco_B
	MACRO_LEFS="$(ECO_LEFS)" DEF_IN=$(ECO_DIR)/eco.def NETLIST_OUT=$(ECO_DIR)/eco.v \
	  $(PNR_RUN) -log $(ECO_DIR)/eco_netlist.log flow/write_netlist.tcl > /dev/null
	$(MAKE) REV=B xcheck-netlist XCHECK_NETLIST=$(ECO_DIR)/eco.v XCHECK_DIR=$(CHECKS_DIR)/xcheck_eco_B -o $(ECO_DIR)/eco.v

# hand-off views of rev B after the ECO, with their notes (doc/views_eco_b.rst)
eco-views: eco-layout
	$(ECO_B_LAYOUT) views VIEW_DIR=$(BUILD)/views_eco_B VIEW_NOTES=doc/views_eco_b.rst

endif

.PHONY: eco-route-report eco-route-check eco-scan-flush eco-xcheck eco-layout-checks eco-place eco-views eco-sram-pin-slew

# Worst slew at the SRAM address and mask pins of the final layout, by the flow's timer on
# sign-off's parasitics, each corner in a session of its own. It reports; sign-off's electrical
# check judges the 0.5 ns.
ECO_SRAM_CORNERS = slow:ss_100C_1v60 typ:tt_025C_1v80 fast:ff_n40C_1v95
eco-sram-pin-slew:
	@for pair in $(ECO_SRAM_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  $(PNR_ENV) MACRO_LIBS="$(PIN_SLEW_LIBS)" CORNERS=$$corner SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB) \
	    TYP_LIB=$(subst ss_100C_1v60,tt_025C_1v80,$(SLOW_LIB)) DB_IN=$(ECO_DIR)/eco.odb SPEF=$(ECO_DIR)/eco_signoff/parasitics/$$name.spef \
	    $(PNR_RUN) -log $(ECO_DIR)/sram_pin_slew_$$corner.log flow/sram_pin_slew.tcl > /dev/null || { tail -3 $(ECO_DIR)/sram_pin_slew_$$corner.log; exit 1; }; \
	  grep '^sram pins:' $(ECO_DIR)/sram_pin_slew_$$corner.log || exit 1; \
	done

eco-signoff-revision: eco-layout-checks $(ECO_NETLIST)
	$(SIGNOFF_RUN) $(ECO_CONFIG) --out build/signoff/$(SIGNOFF_NAME)_eco

# Release 1.3: both revisions with the ECO, their layouts' own checks, the pin comparisons of
# rev B against rev A after the ECO and against release 1.2's rev B, the equivalence of the
# two netlists, and the two sign-offs. Rev A's checks and release 1.2's rev B layout run beside
# rev B's start netlist, its proof and its layout; the sign-offs come last, one at a time, so
# that a sign-off's verdict leaves the rest of the release built, and both run before the
# target fails on either.
ECO_PIN_REPORT = $(BUILD)/pin_compare_eco.txt
ECO_PIN_REPORT_RELEASE = $(BUILD)/pin_compare_eco_release.txt
eco-pin-compare:
	$(MAKE) pin-compare PIN_DEF_A=$(BUILD)/eco_A/eco.def PIN_DEF_B=$(BUILD)/eco_B/eco.def PIN_REPORT=$(ECO_PIN_REPORT)
	$(MAKE) pin-compare PIN_DEF_A=$(BUILD)/$(CANDIDATE)_B/eco.def PIN_DEF_B=$(BUILD)/eco_B/eco.def PIN_REPORT=$(ECO_PIN_REPORT_RELEASE)

.PHONY: eco-checks-a eco-layout-b
eco-checks-a:
	$(MAKE) REV=A eco-layout-checks
	$(MAKE) REV=B eco
eco-layout-b:
	$(MAKE) REV=B equiv-eco-start-b
	$(MAKE) REV=B eco-layout-checks

signoff-eco:
	$(MAKE) REV=A eco-layout
	$(MAKE) -j2 eco-checks-a eco-layout-b
	$(MAKE) eco-pin-compare
	$(MAKE) equiv-eco-revisions
	status=0; \
	$(MAKE) REV=A eco-signoff-revision || status=1; \
	$(MAKE) REV=B eco-signoff-revision || status=1; \
	exit $$status

# the ECO's sign-off configurations read the SRAM Liberty with the pin slew limit
bench-signoff-eco: $(PIN_SLEW_LIBS)
