# Simulator commands of the four-state reset check and the scan flush

SIM_THREADS ?= 4
CHECKS_DIR = build/checks

# kit cell models without timing, and the SRAM models, none of them a top
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS = -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	$(foreach m,$(SRAM_MACROS),-v $(SRAM_DIR)/verilog/$(m).v)
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed 1

# sim DIR, FILES, TOP, PLUSARGS: exits 1 on $error or a failed assertion
sim = mkdir -p $(1) && printf '%s\n' $(SIM_MODELS) $(2) > $(1)/files.f && \
	/usr/bin/time -o $(1)/sim.time -f '%e s' $(SIM_RUN) -f $(1)/files.f --top $(3) $(4) > $(1)/sim.log 2>&1

# show DIR, PREFIX: the bench's summary lines and every error, then the run time
show = grep -E '^ERROR|^$(2)' $(1)/sim.log; echo "$(1): $$(tail -1 $(1)/sim.time)"

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-bad scan-flush scan-flush-bad

# four-state reset check
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_TB = tb/ftdmx_xcheck_tb.sv
XCHECK_NETLIST ?= $(NETLIST)

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@$(call sim,$(XCHECK_DIR)/rtl,$(RTL_FILES) $(XCHECK_TB),ftdmx_xcheck_tb); \
	status=$$?; $(call show,$(XCHECK_DIR)/rtl,xcheck); exit $$status

xcheck-netlist: $(XCHECK_NETLIST)
	@$(call sim,$(XCHECK_DIR)/netlist,$(XCHECK_NETLIST) $(XCHECK_TB),ftdmx_xcheck_tb); \
	status=$$?; $(call show,$(XCHECK_DIR)/netlist,xcheck); exit $$status

# The check must fail on a copy of the RTL in which the slave's table_wait has no reset.
# Its unknown value then reaches s_axi_arready at the register read.
XCHECK_BAD = $(XCHECK_DIR)/no_reset

xcheck-bad:
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD) && cp -r rtl $(XCHECK_BAD)/
	patch -s -p1 -d $(XCHECK_BAD) < tests/cases/xcheck_no_reset.patch
	@if $(call sim,$(XCHECK_BAD),$(addprefix $(XCHECK_BAD)/,$(RTL_FILES)) $(XCHECK_TB),ftdmx_xcheck_tb); then \
	  echo "xcheck-bad: the check passed on RTL with a register left without reset"; exit 1; fi
	@$(call show,$(XCHECK_BAD),xcheck)
	@grep -q 's_axi_arready is x' $(XCHECK_BAD)/sim.log || { echo "xcheck-bad: failed, but not on s_axi_arready"; exit 1; }
	@echo "xcheck-bad: the check failed on the RTL without the reset, as it must"

# scan flush on the netlist written from the placed DEF of the current stage
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_DEF ?= $(STAGE_DIR)/place.def
SCAN_TB = tb/ftdmx_scan_tb.sv
SCAN_MACRO_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
SCAN_CHAIN_RUN = python3 scripts/scan_chains.py --lef $(TECH_LEF) --lef $(SC_LEF) \
	$(foreach l,$(SCAN_MACRO_LEFS),--lef $(l)) --reset core_rst_n --reset cfg_rst_n
SCAN_DOMAINS = --domain core_clk:$(SCAN_CHAINS_CORE) --domain cfg_clk:$(SCAN_CHAINS_CFG)

# write_scan_netlist FILE: rewritten at every run, since SCAN_DEF may name an older layout
write_scan_netlist = test -n "$(SCAN_DEF)" || { echo "no placed DEF found: set SCAN_DEF" >&2; exit 1; }; \
	mkdir -p $(dir $(1)) && MACRO_LEFS="$(SCAN_MACRO_LEFS)" DEF_IN=$(SCAN_DEF) NETLIST_OUT=$(1) \
	$(PNR_RUN) -log $(basename $(1)).log flow/write_netlist.tcl > /dev/null

scan-flush: $(STAGE_DIR)/place.odb
	@echo "scan-flush: $(SCAN_DEF)"
	@$(call write_scan_netlist,$(SCAN_DIR)/ftdmx_scan.v)
	@rm -f $(SCAN_DIR)/chains.json $(SCAN_DIR)/chains.txt
	@$(SCAN_CHAIN_RUN) --def $(SCAN_DEF) $(SCAN_DOMAINS) --json $(SCAN_DIR)/chains.json --table $(SCAN_DIR)/chains.txt; \
	chains=$$?; \
	$(call sim,$(SCAN_DIR)/flush,$(SCAN_DIR)/ftdmx_scan.v $(SCAN_TB),ftdmx_scan_tb,+chains=$(SCAN_DIR)/chains.txt); \
	flush=$$?; $(call show,$(SCAN_DIR)/flush,scan flush); \
	[ $$chains = 0 ] && [ $$flush = 0 ]

# Two bad inputs: a small layout whose core chain ends on the reset synchronizer's first
# stage, and the real netlist with chain 3 cut from its scan input.
SCAN_BAD = $(SCAN_DIR)/bad

scan-flush-bad: $(STAGE_DIR)/place.odb
	@mkdir -p $(SCAN_BAD)
	@if $(SCAN_CHAIN_RUN) --def tests/cases/scan_sync_end.def --domain core_clk:1 --domain cfg_clk:1 \
	    --json $(SCAN_BAD)/sync_end.json --table $(SCAN_BAD)/sync_end.txt > $(SCAN_BAD)/sync_end.log; then \
	  echo "scan-flush-bad: the chain check passed tests/cases/scan_sync_end.def"; exit 1; fi
	@grep 'first synchronizer stage' $(SCAN_BAD)/sync_end.log
	@$(call write_scan_netlist,$(SCAN_BAD)/intact.v)
	@sed -f tests/cases/scan_cut.sed $(SCAN_BAD)/intact.v > $(SCAN_BAD)/cut.v
	@! cmp -s $(SCAN_BAD)/intact.v $(SCAN_BAD)/cut.v || { echo "scan-flush-bad: tests/cases/scan_cut.sed no longer cuts a chain"; exit 1; }
	@$(SCAN_CHAIN_RUN) --def $(SCAN_DEF) $(SCAN_DOMAINS) --json $(SCAN_BAD)/chains.json --table $(SCAN_BAD)/chains.txt \
	  > $(SCAN_BAD)/chains.log; test -s $(SCAN_BAD)/chains.txt
	@if $(call sim,$(SCAN_BAD)/flush,$(SCAN_BAD)/cut.v $(SCAN_TB),ftdmx_scan_tb,+chains=$(SCAN_BAD)/chains.txt); then \
	  echo "scan-flush-bad: the flush passed a cut chain"; exit 1; fi
	@$(call show,$(SCAN_BAD)/flush,scan flush: [0-9]+ chains)
	@grep -q '^ERROR.*chain 3:' $(SCAN_BAD)/flush/sim.log || { echo "scan-flush-bad: failed, but not on chain 3"; exit 1; }
	@echo "scan-flush-bad: both bad inputs failed, as they must"
