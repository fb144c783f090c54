DFT_TOP := concentrator
DFT_BUILD ?= build/dft
DFT_STAGE ?= 12_final
CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))

.PHONY: dft scan scan-broken reset reset-broken equiv

dft: scan reset equiv

# netlist and scan chains of the last layout stage
LAYOUT_NETLIST := $(DFT_BUILD)/$(DFT_STAGE).v
SCAN_DIR := $(DFT_BUILD)/scan
SCAN_CHAINS := $(SCAN_DIR)/chains.svh

$(LAYOUT_NETLIST) $(SCAN_CHAINS) &: $(FLOW_BUILD)/$(DFT_STAGE).odb tests/scan/chains.tcl tests/scan/trace.tcl
	@mkdir -p $(SCAN_DIR)
	rm -f $(LAYOUT_NETLIST) $(SCAN_CHAINS)
	SCAN_DEF=$(FLOW_BUILD)/$(DFT_STAGE).def SCAN_CHAINS=$(SCAN_CHAINS) SCAN_NETLIST=$(LAYOUT_NETLIST) \
	  $(LAYOUT_RUN) -log $(SCAN_DIR)/chains.log tests/scan/chains.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SCAN_DIR)/chains.log; exit 1; }
	@grep '^chain\|^all' $(SCAN_DIR)/chains.log

# scan shift
scan_files = $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/scan/scan_tb.sv

scan: $(LAYOUT_NETLIST) $(SCAN_CHAINS) tests/scan/scan_tb.sv $(SRAM_MODELS)
	$(call simulate,scan_tb,$(call scan_files,$(LAYOUT_NETLIST)),$(SCAN_DIR),$(SCAN_DIR)/shift.log) \
	  && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log \
	  || { grep -i 'scan\|error' $(SCAN_DIR)/shift.log | tail -30; exit 1; }
	@grep '^SCAN' $(SCAN_DIR)/shift.log

# The same bench must fail on a copy in which two chains cross over in the middle.
scan-broken: $(SCAN_CHAINS) tests/scan/break_chain.tcl tests/scan/scan_tb.sv $(SRAM_MODELS)
	SCAN_DEF=$(FLOW_BUILD)/$(DFT_STAGE).def BROKEN_NETLIST=$(SCAN_DIR)/broken.v \
	  $(LAYOUT_RUN) -log $(SCAN_DIR)/break.log tests/scan/break_chain.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SCAN_DIR)/break.log; exit 1; }
	@grep '^swapped' $(SCAN_DIR)/break.log
	if $(call simulate,scan_tb,$(call scan_files,$(SCAN_DIR)/broken.v),$(SCAN_DIR),$(SCAN_DIR)/broken.log); then \
	  echo "scan: the bench passed a broken chain"; exit 1; fi
	grep -q 'SCAN FAIL' $(SCAN_DIR)/broken.log || { tail -20 $(SCAN_DIR)/broken.log; exit 1; }
	@grep '^SCAN chain [0-9]*: [0-9]* flops' $(SCAN_DIR)/broken.log

# four-state reset, on the RTL and on the synthesized netlist
RESET_DIR := $(DFT_BUILD)/reset
reset_files = $(CELL_MODELS) $(SRAM_MODELS) $(1) tests/reset/reset_tb.sv
# a speed grade runs the bench at its own core period
RESET_PERIOD ?=
RESET_DEFINES = $(if $(RESET_PERIOD),-DCORE_PERIOD=$(RESET_PERIOD))

reset: $(RTL_FILES) $(FLOW_BUILD)/synth.v tests/reset/reset_tb.sv $(SRAM_MODELS)
	@mkdir -p $(RESET_DIR)
	$(call simulate,reset_tb,$(call reset_files,$(RTL_FILES)),,$(RESET_DIR)/rtl.log,$(RESET_DEFINES)) \
	  && grep -q '^RESET PASS' $(RESET_DIR)/rtl.log \
	  || { grep -i 'reset\|error' $(RESET_DIR)/rtl.log | tail -30; exit 1; }
	@grep '^RESET PASS' $(RESET_DIR)/rtl.log
	$(call simulate,reset_tb,$(call reset_files,$(FLOW_BUILD)/synth.v),,$(RESET_DIR)/netlist.log,$(RESET_DEFINES)) \
	  && grep -q '^RESET PASS' $(RESET_DIR)/netlist.log \
	  || { grep -i 'reset\|error' $(RESET_DIR)/netlist.log | tail -30; exit 1; }
	@grep '^RESET PASS' $(RESET_DIR)/netlist.log

# The same check must fail on a copy of the RTL in which the lanes leave ACCESS_DROPS unreset.
BROKEN_RTL_DIR := $(RESET_DIR)/broken_rtl
BROKEN_RTL := $(addprefix $(BROKEN_RTL_DIR)/,$(notdir $(RTL_FILES)))

reset-broken: $(RTL_FILES) tests/reset/reset_tb.sv $(SRAM_MODELS)
	rm -rf $(BROKEN_RTL_DIR)
	mkdir -p $(BROKEN_RTL_DIR)
	cp $(RTL_FILES) $(BROKEN_RTL_DIR)/
	sed -i '/access_drops *<= *16.d0;/d' $(BROKEN_RTL_DIR)/lane.sv
	if cmp -s $(filter %/lane.sv,$(RTL_FILES)) $(BROKEN_RTL_DIR)/lane.sv; then echo "reset: no reset of access_drops in lane.sv"; exit 1; fi
	if $(call simulate,reset_tb,$(call reset_files,$(BROKEN_RTL)),,$(RESET_DIR)/broken.log,$(RESET_DEFINES)); then \
	  echo "reset: the check passed an RTL without the reset of access_drops"; exit 1; fi
	grep -q 'RESET FAIL' $(RESET_DIR)/broken.log || { tail -20 $(RESET_DIR)/broken.log; exit 1; }
	@grep '^RESET' $(RESET_DIR)/broken.log | head -5

# equivalence of the last layout netlist with the RTL, or of EQUIV_NETLIST=$(FLOW_BUILD)/synth.v
EQUIV_NETLIST ?= $(LAYOUT_NETLIST)
EQUIV_DIR := $(DFT_BUILD)/equiv
EQUIV_COPY = $(DFT_BUILD)/equiv_input/$(notdir $(EQUIV_NETLIST))
EQUIV_CLOCKS := clk cmd_clk
EQUIV_HELD := scan_en scan_mode
EQUIV_REMOVED_PORTS := scan_out
EQUIV_LIBS = $(CELL_LIBERTY) $(filter %.lib,$(SRAM_VIEWS))
EQUIV_HINTS := $(FLOW_BUILD)/reports/stages

# The scan outputs are left out of the comparison, because the RTL ties their gates low and the
# layout connects them to the chains.
$(EQUIV_COPY): $(EQUIV_NETLIST)
	@mkdir -p $(@D)
	PORTS="$(EQUIV_REMOVED_PORTS)" perl -0pe 'for $$port (split " ", $$ENV{PORTS}) { \
	  s/(\bmodule\s+$(DFT_TOP)\s*\([^;]*?)\s*,\s*\Q$$port\E\b/$$1/ or die "no port $$port\n"; \
	  s/^(\s*)output\b([^;]*?)\b\Q$$port\E\s*;/$$1wire$$2$$port;/m or die "no output $$port\n" }' $< > $@.new
	mv $@.new $@

equiv: $(EQUIV_COPY) $(FLOW_BUILD)/synth.v $(RTL_FILES) $(filter %.lib,$(SRAM_VIEWS)) $(EQUIV_TEMPLATE)
	$(EQUIV_RUN)
