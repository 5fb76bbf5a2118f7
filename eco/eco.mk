# Functional ECO on release 1.2's routed databases: a 17th output FIFO entry and 17 credits
# (eco/README.rst). rtl/, tb/ and model/ stay as release 1.2 has them; the patches apply to
# copies in $(ECO_SRC), and the layout stage edits each revision's routed database.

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

# layout: each revision's routed database of release 1.2 is the start
ECO_DIR = $(BUILD)/eco_$(REV)
ECO_START = $(STAGE_DIR)/eco
ECO_CONFIG = signoff/$(SIGNOFF_NAME)_eco.toml
ECO_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

.PHONY: eco-netlist eco-edit eco-layout eco-gds eco-signoff-revision eco-signoff

# the netlist of the routed start and the patch against the resynthesized netlist
$(ECO_DIR)/start.v: $(ECO_START).odb
	@mkdir -p $(ECO_DIR)
	MACRO_LEFS="$(ECO_LEFS)" DEF_IN=$(ECO_START).def NETLIST_OUT=$@ \
	  $(PNR_RUN) -log $(ECO_DIR)/start_netlist.log flow/write_netlist.tcl > /dev/null

# bin_ready reaches the FIFO's clock gates with about 2 ns left once the tree's latency is in,
# and synthesis, timing with ideal clocks, put it at the start of their enable cones.
ECO_LATE_PORT = bin_ready

$(ECO_DIR)/patch.sha: FORCE
	$(call stamp,eco/netlist_patch.py,ECO_LATE_PORT=$(ECO_LATE_PORT))

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/start.v $(ECO_NETLIST) $(ECO_DIR)/patch.sha
	python3 eco/netlist_patch.py --old $(ECO_DIR)/start.v --new $(ECO_NETLIST) --liberty $(SLOW_LIB) --late $(ECO_LATE_PORT) \
	  --def $(ECO_START).def --tcl $@ --summary $(ECO_DIR)/patch.json

# Both revisions take rev A's chain insertions, so that their netlists stay equal.
ECO_SCAN_PLAN = $(BUILD)/eco_A/scan.tcl
$(BUILD)/eco_A/scan.tcl: $(BUILD)/eco_A/patch.tcl eco/scan_plan.py
	$(SCAN_CHAIN_RUN) --def $(BUILD)/$(CANDIDATE)_A/eco.def $(SCAN_DOMAINS) \
	  --json $(BUILD)/eco_A/start_chains.json --table $(BUILD)/eco_A/start_chains.txt > $(BUILD)/eco_A/start_chains.log
	python3 eco/scan_plan.py --chains $(BUILD)/eco_A/start_chains.json --patch $(BUILD)/eco_A/patch.json \
	  --def $(BUILD)/$(CANDIDATE)_A/eco.def --tcl $@

ifeq ($(REV),B)
$(BUILD)/eco_A/patch.tcl:
	$(MAKE) REV=A $@
endif

eco-netlist: $(ECO_DIR)/patch.tcl $(ECO_SCAN_PLAN)

# the edit: patch, clock branch, scan, placement of the new cells and their route
ECO_PNR_ENV = $(PNR_ENV) STAGE_DIR=$(ECO_DIR) $(CORNER_ENV)

# Target density of the new cells' placement, and the detailed router's calls on the edit.
# Rev B's passage is fuller, and its edit left fewer violations the lower the density: 1,778
# at 0.62 and 1,281 at 0.5 after five calls, 597 at 0.4 after eight, and with the edit's
# setup repair 116 at 0.3 after ten (runs 151 to 157, runs/eco_fifo.rst).
ECO_PLACE_DENSITY = $(if $(filter B,$(REV)),0.3,0.62)
ECO_ROUTE_CALLS = $(if $(filter B,$(REV)),10,3)
# Rev B's edit and rounds route the whole design again (eco/whole_route.tcl). A whole route of
# run 166's edit ended with 104 violations after two calls (run 167), at five places where the
# router found more nets than tracks beside new cells, so rev B's new cells get a site of room
# on each side; its edit then routed clean in one call (run 170).
ECO_WHOLE_ROUTE = $(if $(filter B,$(REV)),1,0)
ECO_PLACE_PADDING = $(if $(filter B,$(REV)),1,0)
# The edit's setup repair works on placement estimates, which read the clock-gate enables
# 3.3 ns better than sign-off's extraction of the routed edit did (-0.69 against -4.00 ns).
ECO_EDIT_SETUP_MARGIN = 2.5
ECO_EDIT_SETTINGS = ECO_PLACE_DENSITY ECO_PLACE_PADDING ECO_ROUTE_CALLS ECO_EDIT_SETUP_MARGIN ECO_WHOLE_ROUTE
export $(ECO_EDIT_SETTINGS)

# settings stamps: the edit runs again when its script or a setting that it reads changes, and
# the rounds and the finish when theirs do
$(ECO_DIR)/settings.sha: FORCE
	$(call stamp,eco/functional.tcl eco/whole_route.tcl,$(foreach v,$(ECO_EDIT_SETTINGS) $(ECO_SETTINGS) $(ROUTE_SETTINGS) ROUTE_ADJUSTMENT,$(v)=$($(v))))

$(ECO_DIR)/rounds.sha: FORCE
	$(call stamp,eco/repair.tcl eco/whole_route.tcl flow/eco.tcl $(ECO_HOOKS),$(foreach v,$(ECO_SETTINGS) $(ROUTE_SETTINGS) ROUTE_ADJUSTMENT ECO_WHOLE_ROUTE ECO_PLACE_PADDING ECO_REPAIR_MARGIN ECO_ROUND_HOLD_MARGIN ECO_ROUND_WHOLE_ROUTE,$(v)=$($(v))))

$(ECO_DIR)/finish.sha: FORCE
	$(call stamp,eco/finish.tcl,$(foreach v,$(ROUTE_SETTINGS) ECO_FINISH_CALLS ECO_FINISH_REACH,$(v)=$($(v))))

$(ECO_DIR)/edit.odb: $(ECO_DIR)/patch.tcl $(ECO_SCAN_PLAN) $(ECO_DIR)/settings.sha $(FLOW_TCL)
	$(ECO_PNR_ENV) DB_IN=$(ECO_START).odb ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_SCAN=$(ECO_SCAN_PLAN) ECO_OUT=edit \
	  /usr/bin/time -f 'eco edit: %e s, %M kB' $(PNR_RUN) -log $(ECO_DIR)/edit.log eco/functional.tcl \
	  > /dev/null 2> $(ECO_DIR)/edit.time || { grep -E 'Error|ERROR' $(ECO_DIR)/edit.log | tail -5; tail -3 $(ECO_DIR)/edit.time; exit 1; }
	@cat $(ECO_DIR)/edit.time

eco-edit: $(ECO_DIR)/edit.odb

# repair rounds on sign-off's parasitics of the stage before, each from flow/eco.tcl
# eco_parasitics STAGE
define eco_parasitics
$(ECO_DIR)/$(1)_signoff/parasitics/$(SLOW_CORNER).spef: $(ECO_DIR)/$(1).odb $(ECO_NETLIST) $(SRAM_LEFS)
	$(SIGNOFF_RUN) $(ECO_CONFIG) -D layout=$(ECO_DIR) -D final=$(1) --only parasitics \
	  --out $(ECO_DIR)/$(1)_signoff > $(ECO_DIR)/$(1)_signoff.log 2>&1 || { tail -5 $(ECO_DIR)/$(1)_signoff.log; exit 1; }
	test -s $$@
endef

# eco_round STAGE, FROM, MARGIN, ELECTRICAL_ONLY
define eco_round
$(ECO_DIR)/$(1).odb: $(ECO_DIR)/$(2).odb $(ECO_DIR)/$(2)_signoff/parasitics/$(SLOW_CORNER).spef $(ECO_DIR)/rounds.sha
	$(ECO_PNR_ENV) DB_IN=$(ECO_DIR)/$(2).odb ECO_SPEF_DIR=$(ECO_DIR)/$(2)_signoff/parasitics SLOW_CORNER=$(SLOW_CORNER) \
	  FAST_CORNER=$(FAST_CORNER) ECO_OUT=$(1) ECO_SETUP_MARGIN=$(3) ECO_ELECTRICAL_ONLY=$(4) ECO_HOLD_MARGIN=$(ECO_ROUND_HOLD_MARGIN) \
	  ECO_WHOLE_ROUTE=$(ECO_ROUND_WHOLE_ROUTE) \
	  /usr/bin/time -f '$(1): %e s, %M kB' $(PNR_RUN) -log $(ECO_DIR)/$(1).log eco/repair.tcl \
	  > /dev/null 2> $(ECO_DIR)/$(1).time || { grep -E 'Error|ERROR' $(ECO_DIR)/$(1).log | tail -5; tail -3 $(ECO_DIR)/$(1).time; exit 1; }
	@cat $(ECO_DIR)/$(1).time
endef

# The copied cones come from synthesis without the layout's timing repair, so two rounds of
# the release flow's ECO run on them (eco/repair.tcl), each on sign-off's parasitics of the
# round before. Each round's detailed route took 15 to 30 minutes on its last violations. A
# third round repairs slew and load alone, since the second round's reroute left rev A one net
# over its load limit and two pins over the slew limit (run 173), and a third round of every
# repair broke more than it mended (run 174).
ECO_REPAIR_MARGIN = 0.1
# Hold repair at a margin of 0 or more also pads ends that meet hold narrowly, for coupling
# that sign-off does not count (RSZ-9495): rev B's first round found no hold violation and
# added 387 buffers for 566 such ends, which left 25 router violations beside them (runs 170
# to 172). Rev B's rounds repair hold just under 0, which leaves that padding out.
ECO_ROUND_HOLD_MARGIN = $(if $(filter B,$(REV)),-0.001,$(ECO_HOLD_MARGIN))
# The rounds route their changed nets alone, also in rev B: a whole route after the first
# round stood at 604 to 815 violations where the edit's had ended clean (runs 171 and 172).
ECO_ROUND_WHOLE_ROUTE = 0
ECO_LAST_ROUND = repair3
$(eval $(call eco_parasitics,edit))
$(eval $(call eco_round,repair1,edit,$(ECO_REPAIR_MARGIN),0))
$(eval $(call eco_parasitics,repair1))
$(eval $(call eco_round,repair2,repair1,$(ECO_REPAIR_MARGIN),0))
$(eval $(call eco_parasitics,repair2))
$(eval $(call eco_round,repair3,repair2,$(ECO_REPAIR_MARGIN),1))

# antenna repair and fill
# Violations that the rounds leave are taken up with the nets around them (eco/finish.tcl).
ECO_FINISH_CALLS = 3
ECO_FINISH_REACH = 10
export ECO_FINISH_CALLS ECO_FINISH_REACH

$(ECO_DIR)/eco.odb: $(ECO_DIR)/$(ECO_LAST_ROUND).odb $(ECO_DIR)/finish.sha
	$(ECO_PNR_ENV) DB_IN=$(ECO_DIR)/$(ECO_LAST_ROUND).odb ECO_FROM=$(ECO_LAST_ROUND) ECO_OUT=eco \
	  /usr/bin/time -f 'eco finish: %e s, %M kB' $(PNR_RUN) -log $(ECO_DIR)/eco.log eco/finish.tcl \
	  > /dev/null 2> $(ECO_DIR)/eco.time || { grep -E 'Error|ERROR' $(ECO_DIR)/eco.log | tail -5; tail -3 $(ECO_DIR)/eco.time; exit 1; }
	@cat $(ECO_DIR)/eco.time

$(eval $(call eco_parasitics,eco))

eco-layout: $(ECO_DIR)/eco.odb

# final checks of the ECO'd layout: the route gate, the GDS and the frozen table
ECO_REPORT_SPEF_DIR = $(ECO_DIR)/eco_signoff/parasitics

eco-route-report: $(ECO_DIR)/eco.odb $(ECO_REPORT_SPEF_DIR)/$(SLOW_CORNER).spef
	$(ECO_PNR_ENV) DB_IN=$(ECO_DIR)/eco.odb REPORT_SPEF_DIR=$(ECO_REPORT_SPEF_DIR) SLOW_CORNER=$(SLOW_CORNER) FAST_CORNER=$(FAST_CORNER) \
	  $(PNR_RUN) -log $(ECO_DIR)/route_report.log flow/route_report.tcl > /dev/null

eco-route-check: eco-route-report
	python3 scripts/check_route.py --drc $(ECO_DIR)/eco_drc.rpt --def $(ECO_DIR)/eco.def --report $(ECO_DIR)/route_report.log \
	  --name check_route_eco$(if $(filter B,$(REV)),_b) $(if $(wildcard signoff/pending),--pending signoff/pending)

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

eco-signoff-revision: eco-layout $(ECO_NETLIST)
	$(MAKE) REV=$(REV) eco-route-check eco-scan-flush eco-xcheck
	$(SIGNOFF_RUN) $(ECO_CONFIG) --out build/signoff/$(SIGNOFF_NAME)_eco

# Both revisions with the ECO, their sign-offs, the pin comparison of rev B against rev A and
# the equivalence of the two netlists.
ECO_PIN_REPORT = $(BUILD)/pin_compare_eco.txt
eco-pin-compare:
	$(MAKE) pin-compare PIN_DEF_A=$(BUILD)/eco_A/eco.def PIN_DEF_B=$(BUILD)/eco_B/eco.def PIN_REPORT=$(ECO_PIN_REPORT)

signoff-eco:
	$(MAKE) REV=A eco-signoff-revision
	$(MAKE) REV=B eco-signoff-revision
	$(MAKE) eco-pin-compare
	$(MAKE) equiv-eco-revisions

# the scan flush through every chain and the four-state reset check on the netlist after the ECO
$(ECO_DIR)/eco.v: $(ECO_DIR)/eco.odb
	MACRO_LEFS="$(ECO_LEFS)" DEF_IN=$(ECO_DIR)/eco.def NETLIST_OUT=$@ \
	  $(PNR_RUN) -log $(ECO_DIR)/eco_netlist.log flow/write_netlist.tcl > /dev/null

eco-scan-flush: $(ECO_DIR)/eco.odb
	$(MAKE) REV=$(REV) scan-flush SCAN_DEF=$(ECO_DIR)/eco.def SCAN_DIR=$(CHECKS_DIR)/scan_eco_$(REV)

eco-xcheck: $(ECO_DIR)/eco.v
	$(MAKE) REV=$(REV) xcheck-netlist XCHECK_NETLIST=$(ECO_DIR)/eco.v XCHECK_DIR=$(CHECKS_DIR)/xcheck_eco_$(REV)

.PHONY: eco-route-report eco-route-check eco-pin-compare eco-scan-flush eco-xcheck

# hand-off views of the revision after the ECO, by the release's views target on the ECO's layout
eco-views: $(ECO_DIR)/final.gds
	$(MAKE) REV=$(REV) views STAGE_DIR=$(ECO_DIR) VIEW_DIR=$(BUILD)/views_eco_$(REV) SIGNOFF_CONFIG=$(ECO_CONFIG)

.PHONY: eco-views
