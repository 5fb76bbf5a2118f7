# Simulator commands of the four-state reset check, the scan flush and the assertion cases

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

# Assertions seen to fail. Each case drives a bad input into a unit bench, or runs a bench on a
# copy of the RTL with a patch from tests/cases. It passes only when the bench reached its end and
# the simulator's first error is the named assertion, on the same line as in rtl/.
ASSERT_DIR = $(CHECKS_DIR)/assert
ASSERT_FAIL = [ProcAssertFail]
ASSERT_CASES = bank-write-read bank-same-row table-same-row out-half-beat out-store-full \
	seq-stray-pop seq-credit-early seq-queue-reserve seq-transform-go csr-twiddle-busy \
	tile-read-merge tile-write-merge tile-pair-parity top-tile-last

# assert_copy CASE, PATCH: a patched copy of rtl/ in the case's folder
assert_copy = rm -rf $(ASSERT_DIR)/$(1) && mkdir -p $(ASSERT_DIR)/$(1) && cp -r rtl $(ASSERT_DIR)/$(1)/ && \
	patch -s -p1 -d $(ASSERT_DIR)/$(1) < tests/cases/$(2)

# assert_fires CASE, RTL, BENCH, PLUSARGS, FILE, LINE: RTL is rtl or the case's patched copy
assert_fires = log=$(ASSERT_DIR)/$(1)/sim.log; \
	sed -n '$(6)p' rtl/$(5) | grep -q 'assert' || { echo "$(1): line $(6) of rtl/$(5) holds no assertion"; exit 1; }; \
	[ "$$(sed -n '$(6)p' $(2)/$(5))" = "$$(sed -n '$(6)p' rtl/$(5))" ] || { echo "$(1): the patch moved line $(6) of $(5)"; exit 1; }; \
	rm -f $$log $(ASSERT_DIR)/$(1)/sim.time; \
	if $(call sim,$(ASSERT_DIR)/$(1),$(addprefix $(2)/,$(notdir $(RTL_FILES))) tb/$(3).sv,$(3),$(4)); then \
	  echo "$(1): the bench passed, so $(5):$(6) never fired"; exit 1; fi; \
	grep -m1 -A1 '^ERROR' $$log; \
	grep -m1 '^ERROR' $$log | grep -qF 'rtl/$(5):$(6): $(ASSERT_FAIL)' || { \
	  tail -5 $$log; echo "$(1): the first error is not the assertion at $(5):$(6)"; exit 1; }; \
	grep '^assert .*bench ended' $$log || { echo "$(1): the bench did not reach its end"; exit 1; }; \
	echo "$(1): $(5):$(6) fired, failed checks in the run: $$(grep -cF '$(ASSERT_FAIL)' $$log), $$(tail -1 $(ASSERT_DIR)/$(1)/sim.time)"

.PHONY: assert-bad $(addprefix assert-bad-,$(ASSERT_CASES))

assert-bad: $(addprefix assert-bad-,$(ASSERT_CASES))
	@echo "assert-bad: all $(words $(ASSERT_CASES)) assertions fired on their bad inputs"

assert-bad-bank-write-read:
	@$(call assert_fires,bank-write-read,rtl,ftdmx_assert_bank_tb,+case=write_read,ftdmx_bank.sv,118)

assert-bad-bank-same-row:
	@$(call assert_fires,bank-same-row,rtl,ftdmx_assert_bank_tb,+case=same_row,ftdmx_bank.sv,120)

assert-bad-table-same-row:
	@$(call assert_fires,table-same-row,rtl,ftdmx_assert_table_tb,,ftdmx_table.sv,116)

assert-bad-out-half-beat:
	@$(call assert_fires,out-half-beat,rtl,ftdmx_assert_out_tb,+case=half_beat,ftdmx_out.sv,68)

assert-bad-out-store-full:
	@$(call assert_fires,out-store-full,rtl,ftdmx_assert_out_tb,+case=store_full,ftdmx_out.sv,129)

assert-bad-seq-stray-pop:
	@$(call assert_fires,seq-stray-pop,rtl,ftdmx_assert_seq_tb,+case=stray_pop,ftdmx_seq.sv,759)

assert-bad-seq-credit-early:
	@$(call assert_copy,seq-credit-early,assert_credit_early.patch)
	@$(call assert_fires,seq-credit-early,$(ASSERT_DIR)/seq-credit-early/rtl,ftdmx_assert_seq_tb,+case=frame,ftdmx_seq.sv,760)

assert-bad-seq-queue-reserve:
	@$(call assert_copy,seq-queue-reserve,assert_queue_reserve.patch)
	@$(call assert_fires,seq-queue-reserve,$(ASSERT_DIR)/seq-queue-reserve/rtl,ftdmx_assert_seq_tb,+case=frame,ftdmx_seq.sv,761)

assert-bad-seq-transform-go:
	@$(call assert_copy,seq-transform-go,assert_transform_go.patch)
	@$(call assert_fires,seq-transform-go,$(ASSERT_DIR)/seq-transform-go/rtl,ftdmx_assert_seq_tb,+case=frame,ftdmx_seq.sv,762)

assert-bad-csr-twiddle-busy:
	@$(call assert_fires,csr-twiddle-busy,rtl,ftdmx_assert_csr_tb,,ftdmx_csr.sv,508)

assert-bad-tile-read-merge:
	@$(call assert_fires,tile-read-merge,rtl,ftdmx_assert_tile_tb,+case=read_merge,ftdmx_tile.sv,495)

assert-bad-tile-write-merge:
	@$(call assert_fires,tile-write-merge,rtl,ftdmx_assert_tile_tb,+case=write_merge,ftdmx_tile.sv,496)

assert-bad-tile-pair-parity:
	@$(call assert_fires,tile-pair-parity,rtl,ftdmx_assert_tile_tb,+case=pair_parity,ftdmx_tile.sv,500)

assert-bad-top-tile-last:
	@$(call assert_copy,top-tile-last,assert_tile_last.patch)
	@$(call assert_fires,top-tile-last,$(ASSERT_DIR)/top-tile-last/rtl,ftdmx_assert_top_tb,,ftdmx.sv,389)

# The ECO's own assertion seen to fail: the store's empty flag against its count, on a copy of
# the patched RTL whose flag stays set when the first entry is written (tests/cases/
# eco_store_empty.sed). The output stage's unit bench fills the store with bin_ready low, so the
# first error must be that assertion, before the overflow that the case drives later.
ECO_ASSERT_DIR = $(ASSERT_DIR)/eco-store-empty
.PHONY: eco-assert-bad
eco-assert-bad: $(ECO_DESIGN_JSON)
	@rm -rf $(ECO_ASSERT_DIR) && mkdir -p $(ECO_ASSERT_DIR) && cp -r $(ECO_SRC)/rtl $(ECO_ASSERT_DIR)/
	@sed -f tests/cases/eco_store_empty.sed $(ECO_SRC)/rtl/ftdmx_out.sv > $(ECO_ASSERT_DIR)/rtl/ftdmx_out.sv
	@! cmp -s $(ECO_SRC)/rtl/ftdmx_out.sv $(ECO_ASSERT_DIR)/rtl/ftdmx_out.sv || { echo "eco-assert-bad: the sed no longer changes the flag"; exit 1; }
	@line=$$(grep -n 'assert (store_empty_q' $(ECO_SRC)/rtl/ftdmx_out.sv | cut -d: -f1); \
	[ -n "$$line" ] || { echo "eco-assert-bad: the patched RTL holds no assertion on store_empty_q"; exit 1; }; \
	log=$(ECO_ASSERT_DIR)/sim.log; \
	if $(call sim,$(ECO_ASSERT_DIR),$(addprefix $(ECO_ASSERT_DIR)/rtl/,$(notdir $(RTL_FILES))) $(ECO_SRC)/tb/ftdmx_assert_out_tb.sv,ftdmx_assert_out_tb,+case=store_full); then \
	  echo "eco-assert-bad: the bench passed, so ftdmx_out.sv:$$line never fired"; exit 1; fi; \
	grep -m1 -A1 '^ERROR' $$log; \
	grep -m1 '^ERROR' $$log | grep -qF "rtl/ftdmx_out.sv:$$line: $(ASSERT_FAIL)" || { \
	  tail -5 $$log; echo "eco-assert-bad: the first error is not the assertion at ftdmx_out.sv:$$line"; exit 1; }; \
	echo "eco-assert-bad: ftdmx_out.sv:$$line fired, failed checks in the run: $$(grep -cF '$(ASSERT_FAIL)' $$log), $$(tail -1 $(ECO_ASSERT_DIR)/sim.time)"

# The ECO's patched bench built at two lanes, the project's own check: every run of
# eco/two_lanes.txt must print BENCH PASS and no error. TWO_LANES_RTL=rtl runs it on release
# 1.2's RTL instead, where the FIFO runs must fail.
TWO_LANES_DIR = $(CHECKS_DIR)/two_lanes
TWO_LANES_RTL ?= $(ECO_SRC)/rtl
TWO_LANES_FILES = -I$(ECO_SRC)/tb -DFTDMX_TB_LANES=2 $(addprefix $(TWO_LANES_RTL)/,$(notdir $(RTL_FILES))) \
	$(addprefix $(ECO_SRC)/tb/,ftdmx_tb_axi.sv ftdmx_tb_source.sv ftdmx_tb_sink.sv ftdmx_tb.sv)

.PHONY: eco-two-lanes eco-two-lanes-bad
eco-two-lanes: $(ECO_DESIGN_JSON)
	@rm -rf $(TWO_LANES_DIR); index=0; failed=0; \
	while read -r plus; do \
	  [ -n "$$plus" ] || continue; index=$$((index + 1)); dir=$(TWO_LANES_DIR)/run$$index; \
	  $(call sim,$$dir,$(TWO_LANES_FILES),ftdmx_tb,$$plus +period_ns=9.615); \
	  if grep -q '^BENCH PASS' $$dir/sim.log && ! grep -q -E '^BENCH FAIL|^ERROR' $$dir/sim.log; then \
	    echo "pass  two lanes, $$plus, $$(tail -1 $$dir/sim.time)"; \
	  else echo "FAIL  two lanes, $$plus: $$(grep -m1 -E '^BENCH FAIL|^ERROR' $$dir/sim.log)"; failed=1; fi; \
	done < eco/two_lanes.txt; \
	[ $$index -gt 0 ] || { echo "FAIL  eco/two_lanes.txt lists no run"; exit 1; }; exit $$failed

# the check must fail on release 1.2's RTL, whose 16 credits leave gaps in the fifo run
eco-two-lanes-bad: $(ECO_DESIGN_JSON)
	@dir=$(TWO_LANES_DIR)/release_rtl; rm -rf $$dir; \
	$(call sim,$$dir,$(subst $(ECO_SRC)/rtl/,rtl/,$(TWO_LANES_FILES)),ftdmx_tb,+test=fifo +period_ns=9.615); \
	if grep -q '^BENCH PASS' $$dir/sim.log && ! grep -q -E '^BENCH FAIL|^ERROR' $$dir/sim.log; then \
	  echo "FAIL  eco-two-lanes-bad: the fifo run passed on release 1.2's RTL"; exit 1; fi; \
	grep -m2 -E '^ERROR|BENCH FAIL' $$dir/sim.log; echo "eco-two-lanes-bad: the fifo run failed on release 1.2's RTL, as it must"
