# ftdmx implementation flow

DESIGN = ftdmx
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
LANES ?= 4

# floorplan candidate (columns, ring or bands) and outline (A or B)
CANDIDATE ?= tiles
REV ?= A

include tools/tools.mk

# The kit's platform file appends its list to DONT_USE_CELLS, so a nested make would get the
# list twice from the environment, and synthesis would run again on a changed stamp.
DONT_USE_CELLS :=
include flow/platform.mk
include flow/floorplan.mk
include flow/scan.mk
include flow/place.mk
include flow/eco.mk
include checks.mk
include flow/pins.mk

SHELL = /bin/bash
TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

VIEWS = $(BUILD)/views
SRAM_LIBS = $(foreach m,$(SRAM_MACROS),$(VIEWS)/$(m)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach m,$(SRAM_MACROS),$(VIEWS)/$(m).lef)
STAGE = $(BUILD)/$(CANDIDATE)_$(REV)

# each revision has its own sign-off configuration
SIGNOFF_NAME = $(DESIGN)$(if $(filter B,$(REV)),_b)
SIGNOFF_CONFIG ?= signoff/$(SIGNOFF_NAME).toml

export THREADS TOP LANES TECH_LEF SC_LEF SLOW_LIB FAST_LIB SRAM_MACROS
export DONT_USE_CELLS := $(strip $(DONT_USE_CELLS))

.PHONY: all views sram-views pin-slew-views synth floorplan place groute early check-floorplan check-floorplan-bad pictures cts route eco1 eco2 eco route-report route-check route-check-bad gds signoff signoff-release-1.2 signoff-revision views-sdc-check-bad clean FORCE
all: place

# content stamps: a stamp is rewritten only when the hash of its inputs changes, so stages
# rerun on changed content and not on changed dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# run-time views: SRAM Liberty without the 0.04 ns pin slew limit, LEF with gate area on inputs
LIB_FILTER = /max_transition *: *0\.04 *;/d
LEF_FILTER = s/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/

$(VIEWS)/views.sha: FORCE
	$(call stamp,$(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib $(SRAM_DIR)/lef/$(m).lef),$(LIB_FILTER) $(LEF_FILTER))

$(VIEWS)/%_TT_1p8V_25C.lib: $(VIEWS)/views.sha
	sed '$(LIB_FILTER)' $(SRAM_DIR)/lib/$*_TT_1p8V_25C.lib > $@

$(VIEWS)/%.lef: $(VIEWS)/views.sha
	sed '$(LEF_FILTER)' $(SRAM_DIR)/lef/$*.lef > $@

sram-views: $(SRAM_LIBS) $(SRAM_LEFS)

# Layouts after the output FIFO ECO read SRAM Liberty with 0.5 ns in place of the 0.04 ns
# limit on the address and mask pins, so that repair and sign-off hold those pins to it.
# Release 1.2's layouts read the copies above, where only the SDC's 1.5 ns holds them.
SRAM_PIN_SLEW = 0.5
PIN_SLEW_VIEWS = $(BUILD)/views_pin_slew
PIN_SLEW_FILTER = s/max_transition *: *0\.04 *;/max_transition : $(SRAM_PIN_SLEW) ;/
PIN_SLEW_LIBS = $(foreach m,$(SRAM_MACROS),$(PIN_SLEW_VIEWS)/$(m)_TT_1p8V_25C.lib)

$(PIN_SLEW_VIEWS)/views.sha: FORCE
	$(call stamp,$(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib),$(PIN_SLEW_FILTER))

# each copy must have the new limit on exactly its three pin buses
$(PIN_SLEW_VIEWS)/%_TT_1p8V_25C.lib: $(PIN_SLEW_VIEWS)/views.sha
	sed '$(PIN_SLEW_FILTER)' $(SRAM_DIR)/lib/$*_TT_1p8V_25C.lib > $@.tmp
	test "$$(grep -c 'max_transition : $(SRAM_PIN_SLEW) ;' $@.tmp)" = 3 && ! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

pin-slew-views: $(PIN_SLEW_LIBS)

# the SRAM Liberty that the layout stages read
LAYOUT_SRAM_LIBS ?= $(SRAM_LIBS)

# synthesis
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/synth.sha: FORCE $(SRAM_LIBS)
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF),$(TOP) $(LANES) $(DONT_USE_CELLS))

$(NETLIST): $(SYNTH_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)/reports
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" RTL_FILES="$(RTL_FILES)" SDC=constraints/func.sdc \
	SYNTH_REPORTS=$(SYNTH_DIR)/reports NETLIST=$@.tmp \
	  /usr/bin/time -f 'synth: %e s, %M kB' $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@tail -1 $(SYNTH_DIR)/synth.log
	mv $@.tmp $@

synth: $(NETLIST)

# layout stages: each writes a database for the next and a DEF for the open tools
STAGE_DIR = $(BUILD)/$(CANDIDATE)_$(REV)
FLOW_TCL = flow/setup.tcl flow/lib.tcl $(PNR_HOOKS)
LAYOUT_SDC ?= constraints/func.sdc

# Rev B is laid out from rev A's netlist with its scan chains, so the two revisions share
# their logic and their chains.
SCAN_NETLIST_A = $(BUILD)/$(CANDIDATE)_A/scan.v
LAYOUT_NETLIST = $(if $(filter B,$(REV)),$(SCAN_NETLIST_A),$(NETLIST))
SCAN_STITCHED = $(if $(filter B,$(REV)),1,0)

# Rev B after the output FIFO ECO runs this flow in a sub-make of its own stage folder
# (eco/eco.mk), which must not make rev A's stages.
ifeq ($(ECO_B_SUBMAKE),)
$(SCAN_NETLIST_A): $(NETLIST)
	$(MAKE) REV=A place
endif

PNR_ENV = MACRO_LEFS="$(SRAM_LEFS)" MACRO_LIBS="$(LAYOUT_SRAM_LIBS)" NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) \
	STAGE_DIR=$(STAGE_DIR) CANDIDATE=$(CANDIDATE) REV=$(REV) SCAN_STITCHED=$(SCAN_STITCHED)
export CANDIDATE REV

define run_stage
	@mkdir -p $(STAGE_DIR)
	$(PNR_ENV) $(2) /usr/bin/time -f '$(1): %e s, %M kB' $(PNR_RUN) -log $(STAGE_DIR)/$(1).log flow/$(or $(3),$(1)).tcl \
	  > /dev/null 2> $(STAGE_DIR)/$(1).time || { grep -E 'Error|ERROR' $(STAGE_DIR)/$(1).log | tail -5; tail -3 $(STAGE_DIR)/$(1).time; exit 1; }
	@cat $(STAGE_DIR)/$(1).time
endef

FLOORPLAN_TCL = flow/floorplan.tcl flow/macros_$(CANDIDATE).tcl flow/pins.tcl flow/regions.tcl flow/pdn.tcl flow/scan_swap.tcl
$(STAGE_DIR)/floorplan.sha: FORCE $(LAYOUT_NETLIST) $(SRAM_LEFS) $(LAYOUT_SRAM_LIBS) $(OUTLINE_DEF)
	$(call stamp,$(LAYOUT_NETLIST) $(OUTLINE_DEF) $(FLOW_TCL) $(FLOORPLAN_TCL) flow/floorplan.mk flow/platform.mk $(LAYOUT_SDC) $(SRAM_LEFS) $(LAYOUT_SRAM_LIBS),$(CANDIDATE) $(REV) $(foreach v,$(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS),$(v)=$($(v))))

$(STAGE_DIR)/floorplan.odb: $(STAGE_DIR)/floorplan.sha
	$(call run_stage,floorplan)

floorplan: $(STAGE_DIR)/floorplan.odb

# Rev B starts from rev A's placement when PLACE_SEED_B is 1 (flow/seed_place.tcl). Rev B after
# the output FIFO ECO gives its own seed (eco/eco.mk).
SEED_A = $(BUILD)/$(CANDIDATE)_A/global_place.def
SEED_DEF = $(if $(and $(filter B,$(REV)),$(filter 1,$(PLACE_SEED_B))),$(SEED_A))
ifeq ($(SEED_DEF),$(SEED_A))
$(SEED_DEF): $(SCAN_NETLIST_A)
endif

PLACE_TCL = flow/place.tcl flow/scan_stitch.tcl flow/pin_registers.tcl flow/seed_place.tcl
$(STAGE_DIR)/place.sha: FORCE $(STAGE_DIR)/floorplan.odb $(SEED_DEF)
	$(call stamp,$(STAGE_DIR)/floorplan.odb $(SEED_DEF) $(FLOW_TCL) $(PLACE_TCL) flow/place.mk flow/scan.mk $(LAYOUT_SDC),$(foreach v,$(PLACE_SETTINGS) $(SCAN_SETTINGS),$(v)=$($(v))) SEED_DEF=$(SEED_DEF) SEED_SPREAD=$(SEED_SPREAD)$(if $(REGION_JOIN), REGION_JOIN=$(REGION_JOIN)))

$(STAGE_DIR)/place.odb: $(STAGE_DIR)/place.sha
	$(call run_stage,place,DB_IN=$(STAGE_DIR)/floorplan.odb SEED_DEF=$(SEED_DEF))

place: $(STAGE_DIR)/place.odb

# global route at placement: overflow and congestion
$(STAGE_DIR)/groute.done: $(STAGE_DIR)/place.odb flow/groute.tcl flow/place.mk
	$(call run_stage,groute,DB_IN=$(STAGE_DIR)/place.odb)
	@touch $@

groute: $(STAGE_DIR)/groute.done

# constraints and taps on the placed design
early: $(STAGE_DIR)/place.odb
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(STAGE_DIR)/place.def

# floorplan and scan targets on the placed design; misses listed in signoff/pending print as PEND
FLOORPLAN_CHECK_NETLIST = $(NETLIST)
CHECK_ARGS = --def $(STAGE_DIR)/place.def --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach l,$(SRAM_LEFS),--lef $(l)) \
	--settings flow/floorplan.mk --settings flow/scan.mk --settings flow/place.mk --netlist $(FLOORPLAN_CHECK_NETLIST) --rev $(REV)
check-floorplan: $(STAGE_DIR)/place.odb
	python3 scripts/check_floorplan.py $(CHECK_ARGS) $(if $(wildcard signoff/pending),--pending signoff/pending)

# the check must fail on a floorplan that breaks its targets
check-floorplan-bad: $(SRAM_LEFS)
	! python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --lef $(TECH_LEF) --lef $(SC_LEF) \
	  $(foreach l,$(SRAM_LEFS),--lef $(l)) --settings flow/floorplan.mk --settings flow/scan.mk --settings flow/place.mk \
	  --netlist tests/cases/bad_floorplan.v --rev A

# pictures
PICTURES = $(STAGE_DIR)/floorplan.png $(STAGE_DIR)/place.png
$(STAGE_DIR)/%.png: $(STAGE_DIR)/%.odb flow/draw.tcl
	MACRO_LEFS="$(SRAM_LEFS)" DEF_IN=$(STAGE_DIR)/$*.def IMAGE=$@ $(VIEWER_RUN) flow/draw.tcl > $(STAGE_DIR)/$*_picture.log 2>&1

pictures: $(PICTURES)

# one area of a layout with some nets highlighted (flow/draw_nets.tcl), as runs/clock_leaf_*.png:
# make net-picture NET_DEF=... NETS='...' AREA='x0 y0 x1 y1' IMAGE=...
net-picture:
	MACRO_LEFS="$(SRAM_LEFS)" DEF_IN=$(NET_DEF) NETS='$(NETS)' AREA='$(AREA)' IMAGE=$(IMAGE) \
	  $(VIEWER_GUI_RUN) flow/draw_nets.tcl > $(IMAGE).log 2>&1

# clock tree, and global and detailed route, timed at both corners
CORNER_ENV = CORNERS="$(CORNERS)" SLOW_LIB=$(SLOW_LIB) FAST_LIB=$(FAST_LIB)

$(STAGE_DIR)/cts.sha: FORCE $(STAGE_DIR)/place.odb
	$(call stamp,$(STAGE_DIR)/place.odb $(FLOW_TCL) flow/cts.tcl flow/place.mk $(LAYOUT_SDC) $(FAST_LIB),$(foreach v,$(CTS_SETTINGS) CTS_TOOL_OPTIONS,$(v)=$($(v)))$(if $(REGION_JOIN), REGION_JOIN=$(REGION_JOIN)))

$(STAGE_DIR)/cts.odb: $(STAGE_DIR)/cts.sha
	$(call run_stage,cts,DB_IN=$(STAGE_DIR)/place.odb $(CORNER_ENV))

cts: $(STAGE_DIR)/cts.odb

$(STAGE_DIR)/route.sha: FORCE $(STAGE_DIR)/cts.odb
	$(call stamp,$(STAGE_DIR)/cts.odb $(FLOW_TCL) flow/route.tcl flow/place.mk $(LAYOUT_SDC),$(foreach v,$(CTS_SETTINGS) $(ROUTE_SETTINGS),$(v)=$($(v)))$(if $(REGION_JOIN), REGION_JOIN=$(REGION_JOIN)))

$(STAGE_DIR)/route.odb: $(STAGE_DIR)/route.sha
	$(call run_stage,route,DB_IN=$(STAGE_DIR)/cts.odb $(CORNER_ENV))

route: $(STAGE_DIR)/route.odb

# ECO on the routed database in three rounds, each on sign-off's parasitics of the wires it
# starts from, then an incremental route: eco1 from the routed stage, eco2 from eco1, and
# the final eco from eco2
# Each round also splits the clock leaves over ECO_CLOCK_SLEW (flow/eco.mk); a leaf split in
# the first two is repaired by the next round on its routed wires.
ECO_SPEF_DIR = $(STAGE_DIR)/eco_signoff/parasitics
$(ECO_SPEF_DIR)/$(SLOW_CORNER).spef: $(STAGE_DIR)/route.odb $(NETLIST) $(SRAM_LEFS)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -D layout=$(STAGE_DIR) -D final=route --only parasitics \
	  --out $(STAGE_DIR)/eco_signoff > $(STAGE_DIR)/eco_signoff.log 2>&1 || { tail -5 $(STAGE_DIR)/eco_signoff.log; exit 1; }
	test -s $@

$(STAGE_DIR)/eco1.sha: FORCE $(STAGE_DIR)/route.odb $(ECO_SPEF_DIR)/$(SLOW_CORNER).spef
	$(call stamp,$(STAGE_DIR)/route.odb $(ECO_SPEF_DIR)/$(SLOW_CORNER).spef $(FLOW_TCL) flow/eco.tcl flow/eco_clock_leaves.tcl flow/place.mk flow/eco.mk $(LAYOUT_SDC),$(foreach v,$(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS) ECO1_SETUP_MARGIN ECO_CLOCK_SLEW,$(v)=$($(v)))$(if $(REGION_JOIN), REGION_JOIN=$(REGION_JOIN)))

$(STAGE_DIR)/eco1.odb: $(STAGE_DIR)/eco1.sha
	$(call run_stage,eco1,DB_IN=$(STAGE_DIR)/route.odb $(CORNER_ENV) ECO_SPEF_DIR=$(ECO_SPEF_DIR) SLOW_CORNER=$(SLOW_CORNER) FAST_CORNER=$(FAST_CORNER) ECO_OUT=eco1 ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW),eco)

ECO1_SPEF_DIR = $(STAGE_DIR)/eco1_signoff/parasitics
$(ECO1_SPEF_DIR)/$(SLOW_CORNER).spef: $(STAGE_DIR)/eco1.odb $(NETLIST) $(SRAM_LEFS)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -D layout=$(STAGE_DIR) -D final=eco1 --only parasitics \
	  --out $(STAGE_DIR)/eco1_signoff > $(STAGE_DIR)/eco1_signoff.log 2>&1 || { tail -5 $(STAGE_DIR)/eco1_signoff.log; exit 1; }
	test -s $@

$(STAGE_DIR)/eco2.sha: FORCE $(STAGE_DIR)/eco1.odb $(ECO1_SPEF_DIR)/$(SLOW_CORNER).spef
	$(call stamp,$(STAGE_DIR)/eco1.odb $(ECO1_SPEF_DIR)/$(SLOW_CORNER).spef $(FLOW_TCL) flow/eco.tcl flow/eco_clock_leaves.tcl flow/place.mk flow/eco.mk $(LAYOUT_SDC),$(foreach v,$(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS) ECO2_SETUP_MARGIN ECO_CLOCK_SLEW,$(v)=$($(v)))$(if $(REGION_JOIN), REGION_JOIN=$(REGION_JOIN)))

$(STAGE_DIR)/eco2.odb: $(STAGE_DIR)/eco2.sha
	$(call run_stage,eco2,DB_IN=$(STAGE_DIR)/eco1.odb $(CORNER_ENV) ECO_SPEF_DIR=$(ECO1_SPEF_DIR) SLOW_CORNER=$(SLOW_CORNER) FAST_CORNER=$(FAST_CORNER) ECO_OUT=eco2 ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW),eco)

ECO2_SPEF_DIR = $(STAGE_DIR)/eco2_signoff/parasitics
$(ECO2_SPEF_DIR)/$(SLOW_CORNER).spef: $(STAGE_DIR)/eco2.odb $(NETLIST) $(SRAM_LEFS)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -D layout=$(STAGE_DIR) -D final=eco2 --only parasitics \
	  --out $(STAGE_DIR)/eco2_signoff > $(STAGE_DIR)/eco2_signoff.log 2>&1 || { tail -5 $(STAGE_DIR)/eco2_signoff.log; exit 1; }
	test -s $@

$(STAGE_DIR)/eco.sha: FORCE $(STAGE_DIR)/eco2.odb $(ECO2_SPEF_DIR)/$(SLOW_CORNER).spef
	$(call stamp,$(STAGE_DIR)/eco2.odb $(ECO2_SPEF_DIR)/$(SLOW_CORNER).spef $(FLOW_TCL) flow/eco.tcl flow/eco_clock_leaves.tcl flow/place.mk flow/eco.mk $(LAYOUT_SDC),$(foreach v,$(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS) ECO3_SETUP_MARGIN ECO_CLOCK_SLEW,$(v)=$($(v)))$(if $(REGION_JOIN), REGION_JOIN=$(REGION_JOIN)))

# With ECO_FINISH set (a script; empty for release 1.2), the third round writes eco3 and the
# final eco is the finish of it: antenna repair, the nets around any violation left, and fill
# (eco/finish.tcl, which rev B after the output FIFO ECO names).
ECO_FINISH =
ECO3_OUT = $(if $(ECO_FINISH),eco3,eco)
$(STAGE_DIR)/$(ECO3_OUT).odb: $(STAGE_DIR)/eco.sha
	$(call run_stage,$(ECO3_OUT),DB_IN=$(STAGE_DIR)/eco2.odb $(CORNER_ENV) ECO_SPEF_DIR=$(ECO2_SPEF_DIR) SLOW_CORNER=$(SLOW_CORNER) FAST_CORNER=$(FAST_CORNER) ECO_OUT=$(ECO3_OUT) ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW),eco)

ifneq ($(ECO_FINISH),)
$(STAGE_DIR)/finish.sha: FORCE $(STAGE_DIR)/eco3.odb
	$(call stamp,$(STAGE_DIR)/eco3.odb $(FLOW_TCL) $(ECO_FINISH) $(ECO_WIRE_HOOKS) $(LAYOUT_SDC),$(foreach v,$(ROUTE_SETTINGS) ECO_HOLD_WIRES ECO_FINISH_CALLS ECO_FINISH_REACH,$(v)=$($(v)))$(if $(REGION_JOIN), REGION_JOIN=$(REGION_JOIN)))

$(STAGE_DIR)/eco.odb: $(STAGE_DIR)/finish.sha
	$(PNR_ENV) DB_IN=$(STAGE_DIR)/eco3.odb $(CORNER_ENV) ECO_FROM=eco3 ECO_OUT=eco ECO_WIRE_HOOKS=$(ECO_WIRE_HOOKS) ECO_HOLD_WIRES=$(ECO_HOLD_WIRES) \
	  /usr/bin/time -f 'eco finish: %e s, %M kB' $(PNR_RUN) -log $(STAGE_DIR)/eco.log $(ECO_FINISH) \
	  > /dev/null 2> $(STAGE_DIR)/eco.time || { grep -E 'Error|ERROR' $(STAGE_DIR)/eco.log | tail -5; tail -3 $(STAGE_DIR)/eco.time; exit 1; }
	@cat $(STAGE_DIR)/eco.time
endif

eco1: $(STAGE_DIR)/eco1.odb
eco2: $(STAGE_DIR)/eco2.odb
eco: $(STAGE_DIR)/eco.odb

# Antennas and timing of the final database on sign-off's parasitics. Extraction stops on
# shorts, so this stage fails while the detailed route has them, and the GDS does not wait
# for it.
REPORT_SPEF_DIR = $(STAGE_DIR)/final_signoff/parasitics
$(REPORT_SPEF_DIR)/$(SLOW_CORNER).spef: $(STAGE_DIR)/eco.odb $(NETLIST) $(SRAM_LEFS)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -D layout=$(STAGE_DIR) -D final=eco --only parasitics \
	  --out $(STAGE_DIR)/final_signoff > $(STAGE_DIR)/final_signoff.log 2>&1 || { tail -5 $(STAGE_DIR)/final_signoff.log; exit 1; }
	test -s $@

route-report: $(STAGE_DIR)/eco.odb $(REPORT_SPEF_DIR)/$(SLOW_CORNER).spef
	$(call run_stage,route_report,DB_IN=$(STAGE_DIR)/eco.odb $(CORNER_ENV) REPORT_SPEF_DIR=$(REPORT_SPEF_DIR) SLOW_CORNER=$(SLOW_CORNER) FAST_CORNER=$(FAST_CORNER))

# routed-design gate: router violations, unrouted nets, antennas and slack on sign-off's parasitics;
# misses listed in signoff/pending print as PEND
ROUTE_CHECK_ARGS = --drc $(STAGE_DIR)/eco_drc.rpt --def $(STAGE_DIR)/eco.def --report $(STAGE_DIR)/route_report.log
ROUTE_CHECK_NAME = check_route$(if $(filter B,$(REV)),_b)
route-check: route-report
	python3 scripts/check_route.py $(ROUTE_CHECK_ARGS) --name $(ROUTE_CHECK_NAME) \
	  $(if $(wildcard signoff/pending),--pending signoff/pending)

# the gate must fail on a route with a violation, an open net, no antenna report and a hold miss
route-check-bad:
	! python3 scripts/check_route.py --drc tests/cases/bad_route/route_drc.rpt --def tests/cases/bad_route/route.def \
	  --report tests/cases/bad_route/route_report.log

# GDS: the final DEF with the kit's cell and SRAM layouts, streamed by KLayout
PYTHON_EXE ?= python3
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
GDS_ARGS = --def $(STAGE_DIR)/eco.def --top $(TOP) --tech $(KLAYOUT_TECH_FILE) \
	$(foreach f,$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS),--lef $(f)) $(foreach f,$(CELL_GDS) $(SRAM_GDS),--gds $(f))

$(STAGE_DIR)/gds.sha: FORCE $(STAGE_DIR)/eco.odb
	$(call stamp,$(STAGE_DIR)/eco.def flow/gds.py $(KLAYOUT_TECH_FILE) $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(CELL_GDS) $(SRAM_GDS),$(GDS_ARGS))

$(STAGE_DIR)/final.gds: $(STAGE_DIR)/gds.sha
	/usr/bin/time -o $(STAGE_DIR)/gds.time -f 'gds: %e s, %M kB' $(PYTHON_EXE) flow/gds.py $(GDS_ARGS) --out $@ \
	  > $(STAGE_DIR)/gds.log 2>&1 || { tail -5 $(STAGE_DIR)/gds.log; exit 1; }
	@cat $(STAGE_DIR)/gds.time

gds: $(STAGE_DIR)/final.gds

# Hand-off views of a revision: GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC
# of each mode at each corner, and the notes named by VIEW_NOTES as README.rst. The timing
# views are written from the final layout on sign-off's parasitics, one corner a session, from
# an SDC without the driving cells. Each mode's SDC at each corner is written by the timer once
# the mode's constraints are read on the final layout and its parasitics (flow/views_sdc.tcl),
# with the port budgets resolved, then read again from the views alone, without the sign-off
# command's helper, in fresh sessions of the flow's timer and of OpenSTA
# (flow/views_sdc_check.tcl); scripts/check_views_sdc.py compares their worst setup and hold
# with the writing session's and writes sdc_check.txt. The flow's timer is held to 0.5 ps of
# itself at every corner; OpenSTA, a second delay calculator, to 5 ps of it at ss and ff. At tt
# the two read rev B's east output budgets 0.15 ns apart (runs/clock_slew.rst), so OpenSTA's
# figures there are reported and not judged.
VIEW_DIR = $(BUILD)/views_$(REV)
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_NOTES =
VIEW_SDC_TOLERANCE = 0.0005
VIEW_STA_TOLERANCE = 0.005
VIEW_STA_CORNERS = ss_100C_1v60 ff_n40C_1v95
VIEW_ENV = MACRO_LEFS="$(SRAM_LEFS)" MACRO_LIBS="$(LAYOUT_SRAM_LIBS)"

views: $(STAGE_DIR)/final.gds $(REPORT_SPEF_DIR)/$(SLOW_CORNER).spef
	@mkdir -p $(VIEW_DIR)
	rm -f $(VIEW_DIR)/ftdmx_func.sdc $(VIEW_DIR)/ftdmx_shift.sdc $(VIEW_DIR)/README.rst
	cp $(STAGE_DIR)/final.gds $(VIEW_DIR)/ftdmx.gds
	for mode in $(VIEW_MODES); do \
	  grep -v '^set_driving_cell' constraints/$$mode.sdc > $(VIEW_DIR)/$$mode.nodrive.sdc; \
	done
	first=1; for corner in $(VIEW_CORNERS); do \
	  cp $(REPORT_SPEF_DIR)/$$corner.spef $(VIEW_DIR)/ftdmx_$$corner.spef || exit 1; \
	  $(VIEW_ENV) DB_IN=$(STAGE_DIR)/eco.odb VIEW_DIR=$(VIEW_DIR) \
	    VIEW_CORNER=$$corner VIEW_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$$corner.lib VIEW_SDC=$(VIEW_DIR)/func.nodrive.sdc \
	    VIEW_SPEF=$(VIEW_DIR)/ftdmx_$$corner.spef VIEW_FIRST=$$first \
	    $(PNR_RUN) -log $(VIEW_DIR)/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	  first=0; \
	done
	rm -f $(VIEW_DIR)/*.nodrive.sdc
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) DB_IN=$(STAGE_DIR)/eco.odb VIEW_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	    VIEW_SPEF=$(VIEW_DIR)/ftdmx_$$corner.spef MODE_SDC=constraints/$$mode.sdc VIEW_SDC_OUT=$(VIEW_DIR)/ftdmx_$${mode}_$$corner.sdc \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    $(PNR_RUN) -log $(VIEW_DIR)/sdc_$${mode}_$$corner.log flow/views_sdc.tcl > /dev/null || exit 1; \
	  for timer in $(PNR) $(STA); do \
	    $(VIEW_ENV) VIEW_NETLIST=$(VIEW_DIR)/ftdmx.v VIEW_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$$corner.lib \
	      VIEW_SPEF=$(VIEW_DIR)/ftdmx_$$corner.spef VIEW_SDC=$(VIEW_DIR)/ftdmx_$${mode}_$$corner.sdc \
	      VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_TIMER=$$timer \
	      $$timer -threads $(THREADS) -no_splash -exit flow/views_sdc_check.tcl > $(VIEW_DIR)/check_$${timer}_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done; done
	python3 scripts/check_views_sdc.py --modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)" --timers "$(PNR) $(STA)" \
	  --tolerance $(VIEW_SDC_TOLERANCE) --sta-tolerance $(VIEW_STA_TOLERANCE) --sta-corners "$(VIEW_STA_CORNERS)" \
	  $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),--writer-log $(VIEW_DIR)/sdc_$(m)_$(c).log --sdc $(VIEW_DIR)/ftdmx_$(m)_$(c).sdc \
	  $(foreach t,$(PNR) $(STA),--check-log $(VIEW_DIR)/check_$(t)_$(m)_$(c).log))) \
	  --report $(VIEW_DIR)/sdc_check.txt
	$(if $(VIEW_NOTES),cp $(VIEW_NOTES) $(VIEW_DIR)/README.rst)
	ls $(VIEW_DIR)

# the views' SDC check must fail on a report of the fresh session off by a picosecond, and on
# an SDC that still sources the helper
views-sdc-check-bad:
	! python3 scripts/check_views_sdc.py --modes func --corners ss_100C_1v60 --timers "$(PNR) $(STA)" \
	  --tolerance $(VIEW_SDC_TOLERANCE) --sta-tolerance $(VIEW_STA_TOLERANCE) --sta-corners "$(VIEW_STA_CORNERS)" \
	  --writer-log tests/cases/bad_views_sdc/sdc_func_ss_100C_1v60.log --sdc tests/cases/bad_views_sdc/ftdmx_func_ss_100C_1v60.sdc \
	  --check-log tests/cases/bad_views_sdc/check_offset.log --report /dev/null
	! python3 scripts/check_views_sdc.py --modes func --corners ss_100C_1v60 --timers "$(PNR) $(STA)" \
	  --tolerance $(VIEW_SDC_TOLERANCE) --sta-tolerance $(VIEW_STA_TOLERANCE) --sta-corners "$(VIEW_STA_CORNERS)" \
	  --writer-log tests/cases/bad_views_sdc/sdc_func_ss_100C_1v60.log --sdc constraints/func.sdc \
	  --check-log tests/cases/bad_views_sdc/check_good.log --report /dev/null
	python3 scripts/check_views_sdc.py --modes func --corners ss_100C_1v60 --timers "$(PNR) $(STA)" \
	  --tolerance $(VIEW_SDC_TOLERANCE) --sta-tolerance $(VIEW_STA_TOLERANCE) --sta-corners "$(VIEW_STA_CORNERS)" \
	  --writer-log tests/cases/bad_views_sdc/sdc_func_ss_100C_1v60.log --sdc tests/cases/bad_views_sdc/ftdmx_func_ss_100C_1v60.sdc \
	  --check-log tests/cases/bad_views_sdc/check_good.log --report /dev/null

# Sign-off of both revisions of release 1.2 from the layouts they build, with the project's own
# checks, and the pin comparison of rev B against rev A. make signoff builds release 1.3, the
# same layouts with the output FIFO ECO (eco/eco.mk).
signoff-release-1.2:
	$(MAKE) REV=A signoff-revision
	$(MAKE) REV=B signoff-revision
	$(MAKE) pin-compare

signoff: signoff-eco

# The supply feed points follow the met5 straps of the final layout; the file is committed so
# that the configuration reads alone, and make writes it again from the layout it signs off.
signoff/$(SIGNOFF_NAME)_sources.toml: $(STAGE_DIR)/eco.odb scripts/power_sources.py
	python3 scripts/power_sources.py --def $(STAGE_DIR)/eco.def --out $@

signoff-revision: $(STAGE_DIR)/final.gds signoff/$(SIGNOFF_NAME)_sources.toml $(NETLIST) $(SRAM_LEFS)
	$(MAKE) REV=$(REV) check-floorplan route-check
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --out build/signoff/$(SIGNOFF_NAME)

clean:
	rm -rf $(BUILD)
include tools/equiv.mk
include tools/sim.mk
include tools/routability.mk
include eco/eco.mk
