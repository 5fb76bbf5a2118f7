# Equivalence of the synthesized and placed netlists with the RTL

# eqcheck refuses a path through a symbolic link, and build is one
EQUIV_DIR := $(shell realpath -m build/equiv)
EQUIV_JOB = tools/equiv.yaml
EQUIV_LIBS = $(SLOW_LIB) $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib)
EQUIV_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')
STAGES_DIR = $(SYNTH_DIR)/stages

empty :=
comma := ,
yaml_list = [$(subst $(empty) $(empty),$(comma) ,$(strip $(1)))]

.PHONY: equiv-synth equiv-place equiv-route equiv-bad

# equiv_inputs DIR, NETLIST: a clean folder with the netlist copy and the synthesis stages one
# level below it, since eqcheck reads no input from its own folder
define equiv_inputs
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/netlist.v
	test -d $(STAGES_DIR) || { echo "$(STAGES_DIR) is missing: synthesize again"; exit 1; }
	cp -r $(STAGES_DIR) $(1)/in/stages
endef

# equiv_ref DIR, REMOVED_PORTS
define equiv_ref
	$(SYNTH) ref --top $(TOP) -G LANES=$(LANES) --threads $(THREADS) $(foreach l,$(EQUIV_LIBS),--lib $(l)) \
	  $(foreach p,$(2),--remove-port $(p)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
endef

# equiv_job DIR, EXTRA_LINE
define equiv_job
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(call yaml_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|" -e "s|@THREADS@|$(THREADS)|" $(EQUIV_JOB) > $(1)/in/job.yaml
	$(if $(2),echo '$(2)' >> $(1)/in/job.yaml)
endef

# Only exit 0 is a pass. An undecided proof (2) or a refused input (3 to 5) fails as well.
equiv_run = cd $(1) && /usr/bin/time -o time.txt -f '%e s, %M kB' $(EQUIV) --config in/job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h 'Verdict' $(1)/eqcheck.out; echo "$(1): exit $$status, $$(tail -1 $(1)/time.txt)"

# synthesized netlist
EQUIV_SYNTH = $(EQUIV_DIR)/synth

equiv-synth: $(NETLIST)
	@$(call equiv_inputs,$(EQUIV_SYNTH),$(NETLIST))
	@cp $(EQUIV_SYNTH)/netlist.v $(EQUIV_SYNTH)/in/net.v
	@$(call equiv_ref,$(EQUIV_SYNTH))
	@$(call equiv_job,$(EQUIV_SYNTH))
	@$(call equiv_run,$(EQUIV_SYNTH)); exit $$status

# Placed and routed netlists, written from a copy of the stage's DEF. The scan chains now
# drive scan_out, which the RTL ties low, so the port comes off the reference and off the
# netlist copy, and scan_en is held low.
EQUIV_SCAN_OUT = scan_out

# remove_port PORT: the port leaves the module's port list, and its declaration becomes a wire
remove_port = perl -0pe 's/^(module\s+\S+\s*\()(.*?)\);/$$1 . join(",\n    ", grep { $$_ ne "$(1)" } split(m{\s*,\s*}, $$2)) . ");"/se; \
	s/^(\s*)output(\s.*\b$(1);)/$${1}wire$$2/m'

# equiv_layout DIR, DEF
define equiv_layout
	@$(call equiv_inputs,$(1),$(NETLIST))
	@cp $(2) $(1)/layout.def
	@MACRO_LEFS="$(EQUIV_LEFS)" DEF_IN=$(1)/layout.def NETLIST_OUT=$(1)/layout.v \
	  $(PNR_RUN) -log $(1)/write_netlist.log flow/write_netlist.tcl > /dev/null
	@$(call remove_port,$(EQUIV_SCAN_OUT)) $(1)/layout.v > $(1)/in/net.v
	@! grep -q 'output.*\b$(EQUIV_SCAN_OUT)\b' $(1)/in/net.v || { echo "equiv: $(EQUIV_SCAN_OUT) is still a port"; exit 1; }
	@$(call equiv_ref,$(1),$(EQUIV_SCAN_OUT))
	@$(call equiv_job,$(1),constants: {scan_en: 0})
	@$(call equiv_run,$(1)); exit $$status
endef

equiv-place: $(STAGE_DIR)/place.odb $(NETLIST)
	$(call equiv_layout,$(EQUIV_DIR)/$(CANDIDATE)_$(REV)_place,$(STAGE_DIR)/place.def)

equiv-route: $(STAGE_DIR)/route.odb $(NETLIST)
	$(call equiv_layout,$(EQUIV_DIR)/$(CANDIDATE)_$(REV)_route,$(STAGE_DIR)/route.def)

# The check must fail on the synthesized netlist with its first nand2 turned into a nor2.
EQUIV_BAD = $(EQUIV_DIR)/bad

equiv-bad: $(NETLIST)
	@$(call equiv_inputs,$(EQUIV_BAD),$(NETLIST))
	@sed -f tests/cases/equiv_swap.sed $(EQUIV_BAD)/netlist.v > $(EQUIV_BAD)/in/net.v
	@! cmp -s $(EQUIV_BAD)/netlist.v $(EQUIV_BAD)/in/net.v || { echo "equiv-bad: tests/cases/equiv_swap.sed no longer changes the netlist"; exit 1; }
	@$(call equiv_ref,$(EQUIV_BAD))
	@$(call equiv_job,$(EQUIV_BAD))
	@$(call equiv_run,$(EQUIV_BAD)); \
	[ $$status = 1 ] || { echo "equiv-bad: exit $$status, where the swapped gate must give 1 (not equivalent)"; exit 1; }
	@grep -h -E 'Found difference|suspect:' $(EQUIV_BAD)/eqcheck.out | sed 's/^.*\[eqcheck\] //'
	@grep -q 'suspect: .*sky130_fd_sc_hd__nor2_1' $(EQUIV_BAD)/eqcheck.out || { echo "equiv-bad: failed, but the swapped gate is not the suspect"; exit 1; }
	@echo "equiv-bad: the check failed on the swapped gate, as it must"

# Rev B's netlist after the output FIFO ECO against rev A's, both written from their final
# DEFs with their scan chains, which the two share. The macros are boxed as in a reference
# of the patched RTL.
EQUIV_ECO = $(EQUIV_DIR)/eco_revisions
EQUIV_NETLISTS_JOB = tools/equiv_netlists.yaml

.PHONY: equiv-eco-revisions
equiv-eco-revisions: $(ECO_DESIGN_JSON)
	@for rev in A B; do test -s $(BUILD)/eco_$$rev/eco.def || { echo "equiv-eco-revisions: $(BUILD)/eco_$$rev/eco.def is missing"; exit 1; }; done
	@rm -rf $(EQUIV_ECO) && mkdir -p $(EQUIV_ECO)/in $(EQUIV_ECO)/boxes
	@MACRO_LEFS="$(EQUIV_LEFS)" DEF_IN=$(BUILD)/eco_A/eco.def NETLIST_OUT=$(EQUIV_ECO)/in/ref.v \
	  $(PNR_RUN) -log $(EQUIV_ECO)/write_a.log flow/write_netlist.tcl > /dev/null
	@MACRO_LEFS="$(EQUIV_LEFS)" DEF_IN=$(BUILD)/eco_B/eco.def NETLIST_OUT=$(EQUIV_ECO)/in/net.v \
	  $(PNR_RUN) -log $(EQUIV_ECO)/write_b.log flow/write_netlist.tcl > /dev/null
	@# Antenna diodes have no function, and each revision's antenna repair names its own from
	@# ANTENNA_1 up, so the checker would pair diodes on different nets by name.
	@sed -i '/^ *$(DIODE_CELL) /d' $(EQUIV_ECO)/in/ref.v $(EQUIV_ECO)/in/net.v
	@! grep -q '$(DIODE_CELL)' $(EQUIV_ECO)/in/ref.v $(EQUIV_ECO)/in/net.v || { echo "equiv-eco-revisions: a diode is left in a netlist"; exit 1; }
	@$(SYNTH) ref --top $(TOP) -G LANES=$(LANES) --threads $(THREADS) $(foreach l,$(EQUIV_LIBS),--lib $(l)) \
	  --findings $(EQUIV_ECO)/boxes/ref.findings -o $(EQUIV_ECO)/boxes/ref.v $(ECO_RTL_FILES) \
	  > $(EQUIV_ECO)/ref.log 2>&1 || { tail -5 $(EQUIV_ECO)/ref.log; exit 1; }
	@cp $(EQUIV_ECO)/boxes/ref.v.boxes $(EQUIV_ECO)/in/ref.v.boxes
	@sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(call yaml_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|" -e "s|@THREADS@|$(THREADS)|" $(EQUIV_NETLISTS_JOB) > $(EQUIV_ECO)/in/job.yaml
	@$(call equiv_run,$(EQUIV_ECO)); exit $$status

# Rev B's start netlist after the ECO (eco/start_b.tcl) against the resynthesized patched RTL,
# before it is laid out, with the job of two netlists. Its chains drive scan_out, which the
# patched RTL ties low, so the port comes off both netlists (the synthesized one after its
# header comment, which the port edit does not pass), and scan_en and test_mode are held low,
# as sign-off's [[inserted]] holds them: the patch's simulation holds them so too
# (eco/netlist_patch.py). With test_mode free the proof was not reached (exit 2, with the core
# reset synchronizer, whose test bypass feeds the FIFO's reset, as the suspect).
EQUIV_ECO_START_B = $(EQUIV_DIR)/eco_start_b
EQUIV_SCAN_HELD = constants: {scan_en: 0, test_mode: 0}

# equiv_start_b DIR, SED: the check on the start netlist, passed through SED
define equiv_start_b
	@rm -rf $(1) && mkdir -p $(1)/in $(1)/boxes
	@sed '1{/^\/\*/d}' $(ECO_NETLIST) | $(call remove_port,$(EQUIV_SCAN_OUT)) > $(1)/in/ref.v
	@sed $(2) $(ECO_B_START) | $(call remove_port,$(EQUIV_SCAN_OUT)) > $(1)/in/net.v
	@! grep -q 'output.*\b$(EQUIV_SCAN_OUT)\b' $(1)/in/ref.v $(1)/in/net.v || { echo "equiv: $(EQUIV_SCAN_OUT) is still a port"; exit 1; }
	@$(SYNTH) ref --top $(TOP) -G LANES=$(LANES) --threads $(THREADS) $(foreach l,$(EQUIV_LIBS),--lib $(l)) \
	  --findings $(1)/boxes/ref.findings -o $(1)/boxes/ref.v $(ECO_RTL_FILES) \
	  > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
	@cp $(1)/boxes/ref.v.boxes $(1)/in/ref.v.boxes
	@sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(call yaml_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call yaml_list,$(EQUIV_CLOCKS))|" -e "s|@THREADS@|$(THREADS)|" $(EQUIV_NETLISTS_JOB) > $(1)/in/job.yaml
	@echo '$(EQUIV_SCAN_HELD)' >> $(1)/in/job.yaml
endef

# (eco/eco.mk gives both targets their inputs)
.PHONY: equiv-eco-start-b equiv-eco-start-b-bad
equiv-eco-start-b:
	$(call equiv_start_b,$(EQUIV_ECO_START_B),-e '')
	@$(call equiv_run,$(EQUIV_ECO_START_B)); exit $$status

# The check must fail on the start netlist with its first nand2 turned into a nor2.
equiv-eco-start-b-bad:
	$(call equiv_start_b,$(EQUIV_ECO_START_B)_bad,-f tests/cases/equiv_swap.sed)
	@! sed '1{/^\/\*/d}' $(ECO_B_START) | $(call remove_port,$(EQUIV_SCAN_OUT)) | cmp -s - $(EQUIV_ECO_START_B)_bad/in/net.v \
	  || { echo "equiv-eco-start-b-bad: tests/cases/equiv_swap.sed no longer changes the netlist"; exit 1; }
	@$(call equiv_run,$(EQUIV_ECO_START_B)_bad); \
	[ $$status = 1 ] || { echo "equiv-eco-start-b-bad: exit $$status, where the swapped gate must give 1 (not equivalent)"; exit 1; }
	@echo "equiv-eco-start-b-bad: the check failed on the swapped gate, as it must"
