# The Makefile no longer includes this file: the layouts of release 1.4 carry the flag in their RTL. It
# runs at commit 69e388e, with the rebuilds of releases 1.1 and 1.2 that it needs.
# Release 1.2: the lane overflow flag, made in metal on copies of both routed revisions of release 1.1.
# Each new revision has its own folder and sign-off configuration, under its name.
FLAG_REVISIONS := concentrator_flag concentrator_eco_flag
FLAG_BASE_concentrator_flag := build/concentrator
FLAG_BASE_concentrator_eco_flag := build/concentrator_eco
FLAG_START_concentrator_flag := build/concentrator/12_final.odb
FLAG_START_concentrator_eco_flag := build/concentrator_eco/eco_finish.done
FLAG_ENV_concentrator_eco_flag := METAL_UPLINK_MOVE=1 FINISH_UPLINK_MOVE=1
# Each revision's build compares both layouts of release 1.1 with their checksums, so it needs both.
FLAG_STARTS := $(FLAG_START_concentrator_flag) $(FLAG_START_concentrator_eco_flag)
FLAG_SYNTH := build/concentrator_flag/synth.v
FLAG_EDIT := flow/overflow_flag.tcl
FLAG_REPAIR := flow/overflow_repair.tcl
# passes of the repair, each from the routed result of the one before
FLAG_REPAIRS :=
# the seeds of the patch's placement search when no kept placement fits the problem (empty: the script's own)
FLAG_PATCH_SEEDS ?= 143
FLAG_SOURCES := $(FLAG_EDIT) $(FLAG_REPAIR) flow/patch_geometry.tcl flow/cube_cover.py flow/patch_place.py flow/repeater_plan.py flow/spares.tcl $(wildcard flow/plans/*.txt) flow/eco_metal.tcl flow/parasitics.tcl flow/finish.tcl \
  $(wildcard tools/hooks/finish.tcl) $(ECO_COMMON)

.PHONY: flag flag-checks flag-signoff flag-frozen check-release-1.1 check-release-1.2 release-1.2-rtl $(foreach r,$(FLAG_REVISIONS),flag-checks-$(r) flag-signoff-$(r) flag-frozen-$(r))

flag: $(foreach r,$(FLAG_REVISIONS),build/$(r)/flag.done)

# The synthesis of release 1.2's RTL, which flow.mk takes from the history, is what the equivalence checks
# compare with; the layouts keep the netlist of release 1.1 and take the change in spare cells.
ifneq ($(FLOW_BUILD)/synth.v,$(FLAG_SYNTH))
$(FLAG_SYNTH): FORCE
	$(MAKE) --no-print-directory FLOW_BUILD=$(patsubst %/,%,$(dir $(FLAG_SYNTH))) synth
endif

define flag_revision
build/$(1)/flag.stamp: $(FLAG_STARTS) $(FLAG_SYNTH) FORCE
	$$(call content_stamp,$$@,$(FLAG_BASE_$(1))/12_final.odb $(FLAG_SYNTH) $(FLAG_SOURCES))

build/$(1)/flag.done: build/$(1)/flag.stamp
	rm -f $$@
	sha256sum -c --quiet runs/release_1.1_layouts.sha256
	@mkdir -p build/$(1)/logs build/$(1)/reports build/$(1)/macros
	cp -p $(FLAG_BASE_$(1))/macros/* build/$(1)/macros/
	if [ $(FLAG_SYNTH) != build/$(1)/synth.v ]; then cp -p $(FLAG_SYNTH) build/$(1)/synth.v; \
	  rm -rf build/$(1)/reports/stages; cp -rp $(dir $(FLAG_SYNTH))reports/stages build/$(1)/reports/stages; fi
	cp $(FLAG_BASE_$(1))/12_final.odb build/$(1)/metal_start.odb
	$(FLAG_ENV_$(1)) METAL_EDIT=$(FLAG_EDIT) FLOW_BUILD=build/$(1) PATCH_SEEDS="$(FLAG_PATCH_SEEDS)" \
	  $$(LAYOUT_RUN) -log build/$(1)/logs/eco_metal.log flow/eco_metal.tcl > /dev/null 2>&1 \
	  || { tail -20 build/$(1)/logs/eco_metal.log; exit 1; }
	@grep '^overflow flag: .*register\|^overflow flag: .*spares\|^overflow flag: .*over its limit\|^eco metal' build/$(1)/logs/eco_metal.log
	from=metal_route; for pass in $(FLAG_REPAIRS); do \
	  $(FLAG_ENV_$(1)) METAL_EDIT=$(FLAG_REPAIR) METAL_FROM=$$$$from METAL_TO=metal_repair$$$$pass FLOW_BUILD=build/$(1) \
	    $$(LAYOUT_RUN) -log build/$(1)/logs/eco_repair$$$$pass.log flow/eco_metal.tcl > /dev/null 2>&1 \
	    || { tail -20 build/$(1)/logs/eco_repair$$$$pass.log; exit 1; }; \
	  grep '^overflow repair: .*repeated\|^overflow repair: .*no repeater' build/$(1)/logs/eco_repair$$$$pass.log; \
	  from=metal_repair$$$$pass; \
	done
	$(FLAG_ENV_$(1)) FINISH_START=$(if $(FLAG_REPAIRS),metal_repair$(lastword $(FLAG_REPAIRS)),metal_route) FLOW_BUILD=build/$(1) \
	  $$(LAYOUT_RUN) -log build/$(1)/logs/finish.log flow/finish.tcl > /dev/null 2>&1 \
	  || { tail -20 build/$(1)/logs/finish.log; exit 1; }
	@grep '^12_final' build/$(1)/logs/finish.log
	$$(call adopt_stages,build/$(1),$(FLAG_BASE_$(1)))
	touch $$@

# Synthesis and the floorplan would start the flow afresh over the revision's own layout.
build/$(1)/1_floorplan.odb: LAYOUT_RUN = echo "build/$(1): the floorplan is release 1.1's; run make flag"; false

# the project's checks on the revision, where the sign-off command does not measure
flag-checks-$(1): build/$(1)/flag.done
	$$(MAKE) --no-print-directory FLOW_BUILD=$(FLAG_BASE_$(1)) check-clocks > /dev/null
	@echo "clock check of $(FLAG_BASE_$(1)), before the change:"; cat $(FLAG_BASE_$(1))/reports/clocks.txt
	$$(MAKE) --no-print-directory FLOW_BUILD=build/$(1) check-clocks gds
	$$(MAKE) --no-print-directory FLOW_BUILD=build/$(1) DFT_STAGE=12_final DFT_BUILD=build/dft_$(1) equiv scan reset
	$$(MAKE) --no-print-directory build/$(1)/handoff/concentrator_spares.csv build/$(1)/handoff/concentrator_pins.csv
	$$(MAKE) --no-print-directory FLOW_BUILD=build/$(1) patch-timing

# the sign-off command's check that only the joined flops differ from release 1.1 in the base layers,
# the clock tree, the ports, the pin order and the outline
flag-frozen-$(1): build/$(1)/flag.done $(RELEASE_1_2_RTL)
	$$(SIGNOFF) run signoff/$(1).toml --only frozen --out build/signoff/$(1)_frozen

flag-signoff-$(1): flag-checks-$(1) $(RELEASE_1_2_RTL)
	$$(SIGNOFF) run signoff/$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS)
endef

$(foreach r,$(FLAG_REVISIONS),$(eval $(call flag_revision,$(r))))

flag-frozen: $(foreach r,$(FLAG_REVISIONS),flag-frozen-$(r))

flag-checks: $(foreach r,$(FLAG_REVISIONS),flag-checks-$(r))
	$(MAKE) --no-print-directory port-budgets FLOW_BUILD=build/concentrator_eco_flag PORT_SDC=constraints/eco/func.sdc \
	  PORT_TARGETS="$(ECO_PORT_TARGETS)"

# one whole sign-off at a time
flag-signoff:
	$(MAKE) --no-print-directory flag-signoff-concentrator_flag
	$(MAKE) --no-print-directory flag-signoff-concentrator_eco_flag
	$(MAKE) --no-print-directory port-budgets FLOW_BUILD=build/concentrator_eco_flag PORT_SDC=constraints/eco/func.sdc \
	  PORT_TARGETS="$(ECO_PORT_TARGETS)"

# setup, hold and transition of every path through the patch, in both modes at both corners
PATCH_MODES := func shift
patch-timing: $(FLOW_BUILD)/12_final.odb
	for mode in $(PATCH_MODES); do \
	  PATCH_MODE=$$mode $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/patch_timing_$$mode.log flow/report_patch.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/patch_timing_$$mode.log; exit 1; }; \
	  grep '^patch' $(FLOW_BUILD)/logs/patch_timing_$$mode.log; \
	done

# The layouts of release 1.1 must come back byte for byte before the change is made on them.
check-release-1.1: build/concentrator/12_final.odb build/concentrator_eco/eco_finish.done
	sha256sum -c runs/release_1.1_layouts.sha256

check-release-1.2: $(foreach r,$(FLAG_REVISIONS),build/$(r)/flag.done)
	sha256sum -c runs/release_1.2_layouts.sha256

# the RTL that design_1.2.json lists, for a sign-off run made without make
release-1.2-rtl: $(RELEASE_1_2_RTL)

# Each revision's placement of the patch takes minutes to find: keep it, with the problem's checksum, for
# the builds after.
.PHONY: flag-plans
flag-plans: flag
	@mkdir -p flow/plans
	for r in $(FLAG_REVISIONS); do cp build/$$r/reports/overflow_place.txt flow/plans/$$r.txt; done
