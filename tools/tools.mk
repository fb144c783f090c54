THREADS := 4

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_RUN = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# floorplan, placement and the layout checks
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version

# every tool of the flow must be installed
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(TOOL_VERSIONS)

# simulation and equivalence
include tools/poppy.mk
include tools/eqcheck.mk
