include tools/tools.mk

FLOW_BUILD ?= build/concentrator
export FLOW_BUILD
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach m,$(SRAM_MASTERS),$(FLOW_BUILD)/macros/$(m).lef $(FLOW_BUILD)/macros/$(m)_TT_1p8V_25C.lib)
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

# A stage reruns only when the content of its inputs changes: the stamp is rewritten only then.
define content_stamp
	@mkdir -p $(@D)
	@{ echo $(2); sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth floorplan place check-floorplan FORCE
FORCE:

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/5_scan.odb
place: $(FLOW_BUILD)/8_place.odb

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
$(FLOW_BUILD)/synth.stamp: $(SRAM_VIEWS) FORCE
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
$(eval $(call layout_stage,3_pins,2_macros.odb,pins,))
$(eval $(call layout_stage,4_grid,3_pins.odb,grid,))
$(eval $(call layout_stage,5_scan,4_grid.odb,scan_replace,))
$(eval $(call layout_stage,6_global_place,5_scan.odb,global_place,))
$(eval $(call layout_stage,7_stitch,6_global_place.odb,scan_stitch,flow/scan.tcl))
$(eval $(call layout_stage,8_place,7_stitch.odb,detail_place,))

# floorplan and scan rules on the placed design
check-floorplan: $(FLOW_BUILD)/8_place.odb
	CHECK_DEF=$(FLOW_BUILD)/8_place.def $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl
