include tools/tools.mk

FLOW_BUILD ?= build/concentrator
export FLOW_BUILD

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach m,$(SRAM_MASTERS),$(FLOW_BUILD)/macros/$(m).lef $(FLOW_BUILD)/macros/$(m)_TT_1p8V_25C.lib)
# A speed grade, built in build/concentrator_NNN, adds its settings and functional constraints.
FLOW_GRADE := $(filter 125,$(firstword $(subst _, ,$(patsubst build/concentrator_%,%,$(FLOW_BUILD)))))
GRADE_FILES := $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl constraints/grade_$(FLOW_GRADE)/func.sdc)
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(GRADE_FILES)

# A stage reruns only when the content of its inputs changes: the stamp is rewritten only then.
define content_stamp
	@mkdir -p $(@D)
	@{ echo $(2); sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth floorplan place check-floorplan cts route finish gds picture check-clocks fill-report spare-drive \
  clock-sinks tree-trial congestion-map detours FORCE
FORCE:

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/5_scan.odb
place: $(FLOW_BUILD)/8_place.odb
cts: $(FLOW_BUILD)/9_cts.odb
route: $(FLOW_BUILD)/11_detail_route.odb
finish: $(FLOW_BUILD)/12_final.odb
gds: $(FLOW_BUILD)/12_final.gds
picture: $(FLOW_BUILD)/layout.png
check-clocks: $(FLOW_BUILD)/reports/clocks.txt

# run-time SRAM views
# The LEF gets an antenna gate area on each input, which the kit leaves out, so that the router
# protects the nets into the macros. The Liberty copy drops the 0.04 ns limit on address and mask pins,
# which the constraints replace.
$(FLOW_BUILD)/macros.stamp: FORCE
	$(call content_stamp,$@,$(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef $(SRAM_DIR)/lib/$(m)_TT_1p8V_25C.lib) flow.mk)

$(SRAM_VIEWS) &: $(FLOW_BUILD)/macros.stamp
	@mkdir -p $(FLOW_BUILD)/macros
	for m in $(SRAM_MASTERS); do \
	  sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_DIR)/lef/$$m.lef > $(FLOW_BUILD)/macros/$$m.lef; \
	  sed '/max_transition *: *0\.04 *;/d' $(SRAM_DIR)/lib/$${m}_TT_1p8V_25C.lib > $(FLOW_BUILD)/macros/$${m}_TT_1p8V_25C.lib; \
	done

# synthesis
$(FLOW_BUILD)/synth.stamp: $(SRAM_VIEWS) $(RTL_FILES) FORCE
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL"; exit 1; }
	$(call content_stamp,$@,$(RTL_FILES) $(SDC_FILES) $(SRAM_VIEWS) flow/settings.tcl tools/synth.tcl)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(FLOW_BUILD)/reports \
	  $(SYNTH_RUN) > $(FLOW_BUILD)/logs/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/synth.log; exit 1; }

# layout stages, each from the database of the one before
LAYOUT_COMMON := flow/settings.tcl flow/stage.tcl $(SDC_FILES)

define layout_stage
$(FLOW_BUILD)/$(1).stamp: $(FLOW_BUILD)/$(2) FORCE
	$$(call content_stamp,$$@,$(FLOW_BUILD)/$(2) flow/$(3).tcl $(4) $(LAYOUT_COMMON))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp
	@mkdir -p $(FLOW_BUILD)/logs
	$$(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/$(1).log flow/$(3).tcl > /dev/null 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@test -s $$@
endef

$(eval $(call layout_stage,1_floorplan,synth.v,floorplan,))
$(eval $(call layout_stage,2_macros,1_floorplan.odb,macros,))
$(eval $(call layout_stage,3_pins,2_macros.odb,pins,$(wildcard flow/plans/pins_*.txt)))
$(eval $(call layout_stage,4_grid,3_pins.odb,grid,))
$(eval $(call layout_stage,5_scan,4_grid.odb,scan_replace,))
$(eval $(call layout_stage,6_global_place,5_scan.odb,global_place,))
$(eval $(call layout_stage,7_stitch,6_global_place.odb,scan_stitch,flow/scan.tcl))
$(eval $(call layout_stage,8_place,7_stitch.odb,detail_place,flow/spares.tcl flow/spare_sites.py))
$(eval $(call layout_stage,9_cts,8_place.odb,cts,flow/corners.tcl flow/sram_clocks.tcl))
$(eval $(call layout_stage,10_global_route,9_cts.odb,global_route,flow/corners.tcl))
$(eval $(call layout_stage,11_detail_route,10_global_route.odb,detail_route,flow/corners.tcl $(wildcard tools/hooks/detail_route.tcl)))
$(eval $(call layout_stage,12_final,11_detail_route.odb,finish,flow/corners.tcl $(wildcard tools/hooks/finish.tcl)))

# GDS, with the cells' and the SRAMs' own layouts in place of their abstracts
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS_TECH := $(PLATFORM_DIR)/sky130hd.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach m,$(SRAM_MASTERS),$(FLOW_BUILD)/macros/$(m).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/12_final.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/12_final.def flow/gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS))

$(FLOW_BUILD)/12_final.gds: $(FLOW_BUILD)/gds.stamp
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/12_final.def $@ --tech $(GDS_TECH) --lef $(GDS_LEFS) --cells $(GDS_CELLS) \
	  > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }

# layout picture
PICTURE_RUN := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

$(FLOW_BUILD)/picture.stamp: $(FLOW_BUILD)/12_final.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/12_final.def flow/picture.tcl flow/settings.tcl)

$(FLOW_BUILD)/layout.png: $(FLOW_BUILD)/picture.stamp
	$(PICTURE_RUN) flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/picture.log; exit 1; }
	@test -s $@

# clock tree targets on the final layout
# The table is kept only from a run that passed, so that a failed check runs again.
$(FLOW_BUILD)/clocks.stamp: $(FLOW_BUILD)/12_final.odb FORCE
	$(call content_stamp,$@,$(FLOW_BUILD)/12_final.odb flow/check_clocks.tcl flow/parasitics.tcl flow/corners.tcl $(LAYOUT_COMMON))

$(FLOW_BUILD)/reports/clocks.txt: $(FLOW_BUILD)/clocks.stamp
	CLOCK_REPORT=$@.new $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/check_clocks.log flow/check_clocks.tcl > /dev/null 2>&1 \
	  || { cat $@.new; exit 1; }
	@cat $@.new
	@mv $@.new $@

# floorplan and scan rules on the placed design
check-floorplan: $(FLOW_BUILD)/8_place.odb
	CHECK_DEF=$(FLOW_BUILD)/8_place.def $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

# decap and fill cells of the final layout, their area and the decaps' leakage at the power corner
fill-report: $(FLOW_BUILD)/12_final.odb
	python3 flow/fill_report.py $(FLOW_BUILD)/12_final.def --tech-lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --report $(FLOW_BUILD)/reports/fill.txt

# drive of the spare masters over the reach, for the specification's reach rule
spare-drive:
	python3 flow/spare_drive.py $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --settings flow/settings.tcl --slew 0.5 --wire-ff-per-um 0.168 --reach 300

# Clock arrival of every sink with its branch and place, on a stage that is already built. These
# targets name no prerequisite, so that they never rebuild the layout they read.
SINK_STAGE ?= 12_final
clock-sinks:
	CHECK_STAGE=$(SINK_STAGE) SINK_LIST=$(FLOW_BUILD)/reports/clock_sinks_$(SINK_STAGE).tsv \
	  $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/clock_sinks_$(SINK_STAGE).log flow/report_clock_sinks.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/clock_sinks_$(SINK_STAGE).log; exit 1; }
	@cat $(FLOW_BUILD)/reports/clock_sinks_$(SINK_STAGE).txt

# the clock tree built again on the placed layout, without the spare groups when REMOVE_SPARES is set
TRIAL_STAGE ?= 9_tree_trial
tree-trial:
	TRIAL_STAGE=$(TRIAL_STAGE) $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/$(TRIAL_STAGE).log tests/clock/tree_without_spares.tcl \
	  > /dev/null 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(TRIAL_STAGE).log; exit 1; }
	@grep 'removed\|CTS-0901' $(FLOW_BUILD)/logs/$(TRIAL_STAGE).log

# the global route's congestion report on the floorplan, by region, with a picture
congestion-map:
	python3 flow/congestion_map.py $(FLOW_BUILD)/10_global_route.def $(FLOW_BUILD)/reports/congestion.rpt \
	  --lef $(filter %.lef,$(SRAM_VIEWS)) --png $(FLOW_BUILD)/congestion.png

# routed signal nets far longer than their pins' span
detours:
	$(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/detours.log flow/report_detours.tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/detours.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/detours.txt
