ECO_BASE := build/concentrator
ECO_BUILD := build/concentrator_eco
ECO_SDC := constraints/eco/func.sdc constraints/common.sdc
ECO_COMMON := flow/eco.tcl flow/spares.tcl flow/corners.tcl flow/stage.tcl flow/settings.tcl $(ECO_SDC)
ECO_CONFIG := signoff/concentrator_eco.toml

.PHONY: eco eco-route eco-finish eco-gds eco-touched eco-touched-fails eco-clock-tree eco-clock-tree-fails \
  eco-port-budgets eco-port-budgets-fails eco-signoff

eco: eco-gds
eco-route: $(ECO_BUILD)/eco_route.odb
eco-finish: $(ECO_BUILD)/eco_finish.done

# The final layout takes the base's names (12_final.odb, .def, both corners' SPEF), so that the
# project's checks and hand-off run on it with FLOW_BUILD=$(ECO_BUILD). Its earlier stages are
# the base's and stand there as placeholders that no stage can read, so that a change which would
# make the flow rebuild them in this folder stops with an error.
ECO_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_scan 6_global_place 7_stitch 8_place 9_cts \
  10_global_route 11_detail_route
adopted_chain = $(1)/synth.v $(foreach s,$(ECO_STAGES) 12_final,$(1)/$(s).odb) \
  $(foreach m,$(SRAM_MASTERS),$(1)/macros/$(m).lef $(1)/macros/$(m)_TT_1p8V_25C.lib)
adopted_stamps = $(foreach s,macros synth $(ECO_STAGES) 12_final,$(1)/$(s).stamp)

# The flow's own stamps are written by make itself, with every database left as it is, and dated
# back so that each database counts as made from them. $(1) is the revision's folder, $(2) the layout
# that it was made from.
define adopt_stages
	for stage in $(ECO_STAGES); do \
	  echo "$$stage of this revision is that of $(2)" > $(1)/$$stage.odb; \
	done
	$(MAKE) --no-print-directory FLOW_BUILD=$(1) $(addprefix -o ,$(call adopted_chain,$(1))) $(call adopted_stamps,$(1))
	touch -d @0 $(call adopted_stamps,$(1))
endef

eco_adopt = $(call adopt_stages,$(ECO_BUILD),$(ECO_BASE))

# The base is read, never made from here: its final database is hashed in the recipe and not named
# as a prerequisite, so that make leaves the base's own stages alone.
$(ECO_BUILD)/eco_base.stamp: FORCE
	$(call content_stamp,$@,$(ECO_BASE)/12_final.odb $(ECO_BASE)/synth.v $(wildcard $(ECO_BASE)/macros/*))

$(ECO_BUILD)/eco_base.odb: $(ECO_BUILD)/eco_base.stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/macros
	cp -p $(ECO_BASE)/macros/* $(ECO_BUILD)/macros/
	cp -p $(ECO_BASE)/synth.v $(ECO_BUILD)/synth.v
	rm -rf $(ECO_BUILD)/reports/stages
	cp -rp $(ECO_BASE)/reports/stages $(ECO_BUILD)/reports/stages
	$(eco_adopt)
	cp $(ECO_BASE)/12_final.odb $@

define eco_stage
$(ECO_BUILD)/$(1).stamp: $(ECO_BUILD)/$(2).odb FORCE
	$$(call content_stamp,$$@,$(ECO_BUILD)/$(2).odb flow/$(1).tcl $(3) $(ECO_COMMON))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).stamp
	FLOW_BUILD=$(ECO_BUILD) $$(LAYOUT_RUN) -log $(ECO_BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/$(1).log; exit 1; }
	@test -s $$@
	@grep '^$(1): ' $(ECO_BUILD)/logs/$(1).log || true
endef

$(eval $(call eco_stage,eco_pins,eco_base,doc/pins_eco.csv))
$(eval $(call eco_stage,eco_repair,eco_pins,$(wildcard tools/hooks/eco_repair.tcl)))
$(eval $(call eco_stage,eco_route,eco_repair))

$(ECO_BUILD)/eco_finish.stamp: $(ECO_BUILD)/eco_route.odb FORCE
	$(call content_stamp,$@,$(ECO_BUILD)/eco_route.odb flow/finish.tcl $(wildcard tools/hooks/finish.tcl) $(ECO_COMMON))

# The base's finish stage, started from the revision's routed database.
$(ECO_BUILD)/eco_finish.done: $(ECO_BUILD)/eco_finish.stamp
	rm -f $@
	FINISH_START=eco_route FINISH_UPLINK_MOVE=1 FLOW_BUILD=$(ECO_BUILD) $(LAYOUT_RUN) -log $(ECO_BUILD)/logs/eco_finish.log flow/finish.tcl > /dev/null 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/eco_finish.log; exit 1; }
	@grep '^12_final: ' $(ECO_BUILD)/logs/eco_finish.log
	$(eco_adopt)
	touch $@

eco-gds: $(ECO_BUILD)/eco_finish.done
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD) gds

# Synthesis and the floorplan would start the flow afresh in this folder, over the revision's own
# layout, so there they only stop with a message.
ECO_FROZEN = echo "$(ECO_BUILD): the base's netlist and floorplan are frozen here; run make eco after a change of the base"; false
$(ECO_BUILD)/synth.v: SYNTH_RUN = $(ECO_FROZEN)
$(ECO_BUILD)/1_floorplan.odb: LAYOUT_RUN = $(ECO_FROZEN)

# cells and nets that the revision changed against the base
ECO_TOUCH_LIMIT := 2000
ECO_FILL := __(fill|decap)_[0-9]+$$
eco_touched = python3 flow/eco_touched.py $(ECO_BASE)/12_final.def $(1) --report $(2) --fill '$(ECO_FILL)' \
  --limit $(ECO_TOUCH_LIMIT) --spares spare_

eco-touched: $(ECO_BUILD)/eco_finish.done
	$(call eco_touched,$(ECO_BUILD)/12_final.def,$(ECO_BUILD)/reports/touched.txt)

# layout copies with cells moved by one site, for the revision's own checks to refuse
eco_moved = GOOD_DEF=$(ECO_BUILD)/12_final.def BAD_DEF=$(1) MOVE_CELLS=$(2) FLOW_BUILD=$(ECO_BUILD) \
  $(LAYOUT_RUN) -log $(3) tests/eco/move_cells.tcl > /dev/null 2>&1 || { tail -20 $(3); exit 1; }

# The count must refuse a copy of the final layout with 2,001 more cells moved, and one with a spare
# cell moved.
eco-touched-fails: $(ECO_BUILD)/eco_finish.done
	@mkdir -p $(ECO_BUILD)/tests
	$(call eco_moved,$(ECO_BUILD)/tests/moved_cells.def,2001,$(ECO_BUILD)/logs/move_cells.log)
	@grep '^moved' $(ECO_BUILD)/logs/move_cells.log
	if $(call eco_touched,$(ECO_BUILD)/tests/moved_cells.def,$(ECO_BUILD)/tests/touched.txt); then \
	  echo "touched cells: the count passed 2,001 moved cells"; exit 1; fi
	grep '^FAIL' $(ECO_BUILD)/tests/touched.txt
	$(call eco_moved,$(ECO_BUILD)/tests/moved_spare.def,spare,$(ECO_BUILD)/logs/move_spare.log)
	@grep '^moved' $(ECO_BUILD)/logs/move_spare.log
	if $(call eco_touched,$(ECO_BUILD)/tests/moved_spare.def,$(ECO_BUILD)/tests/touched_spare.txt); then \
	  echo "touched cells: the count passed a moved spare cell"; exit 1; fi
	grep '^FAIL' $(ECO_BUILD)/tests/touched_spare.txt

# The clock network (cells, sinks, the pins of its nets and their wires) must equal the base's, and
# the clock check must pass on the revision. Its figures are shown beside the base's but not compared:
# with the tree and its wires unchanged, the ECO's new signal wires beside clock wires moved the uplink
# registers' arrivals by up to 6 ps in the extraction.
eco_clock_dump = CLOCK_DEF=$(1) CLOCK_DUMP=$(2) FLOW_BUILD=$(ECO_BUILD) $(LAYOUT_RUN) -log $(3) flow/eco_clock_tree.tcl \
  > /dev/null 2>&1 || { tail -20 $(3); exit 1; }; grep '^clock tree' $(3)

eco-clock-tree: $(ECO_BUILD)/eco_finish.done
	$(call eco_clock_dump,$(ECO_BASE)/12_final.def,$(ECO_BUILD)/reports/clock_tree_base.txt,$(ECO_BUILD)/logs/clock_tree_base.log)
	$(call eco_clock_dump,$(ECO_BUILD)/12_final.def,$(ECO_BUILD)/reports/clock_tree.txt,$(ECO_BUILD)/logs/clock_tree.log)
	diff $(ECO_BUILD)/reports/clock_tree_base.txt $(ECO_BUILD)/reports/clock_tree.txt > $(ECO_BUILD)/reports/clock_tree_diff.txt \
	  || { head -20 $(ECO_BUILD)/reports/clock_tree_diff.txt; echo "clock tree: the revision's differs from the base's"; exit 1; }
	$(MAKE) --no-print-directory check-clocks FLOW_BUILD=$(ECO_BUILD)
	diff $(ECO_BASE)/reports/clocks.txt $(ECO_BUILD)/reports/clocks.txt > $(ECO_BUILD)/reports/clocks_diff.txt \
	  || { echo "clock check, base (<) against the revision (>):"; grep '^[<>]' $(ECO_BUILD)/reports/clocks_diff.txt; }
	@echo "clock tree: cells, sinks, nets and wires equal to the base's"

# The comparison must refuse a copy of the final layout with one clock cell moved by one site.
eco-clock-tree-fails: $(ECO_BUILD)/eco_finish.done
	@mkdir -p $(ECO_BUILD)/tests
	$(call eco_moved,$(ECO_BUILD)/tests/moved_clock_cell.def,clock,$(ECO_BUILD)/logs/move_clock_cell.log)
	@grep '^moved' $(ECO_BUILD)/logs/move_clock_cell.log
	$(call eco_clock_dump,$(ECO_BASE)/12_final.def,$(ECO_BUILD)/tests/clock_tree_base.txt,$(ECO_BUILD)/logs/clock_tree_base.log)
	$(call eco_clock_dump,$(ECO_BUILD)/tests/moved_clock_cell.def,$(ECO_BUILD)/tests/clock_tree.txt,$(ECO_BUILD)/logs/clock_tree_moved.log)
	if diff $(ECO_BUILD)/tests/clock_tree_base.txt $(ECO_BUILD)/tests/clock_tree.txt; then \
	  echo "clock tree: the comparison passed a moved clock cell"; exit 1; fi
	awk '/^NETS/ { nets = 1 } nets && !done && /^ *- clknet_/ { wire = 1 } \
	  wire && !done && /ROUTED/ { sub(/\( [0-9]+ /, "( 1 "); done = 1 } { print }' \
	  $(ECO_BASE)/12_final.def > $(ECO_BUILD)/tests/moved_clock_wire.def
	@! cmp -s $(ECO_BASE)/12_final.def $(ECO_BUILD)/tests/moved_clock_wire.def || { echo "no clock wire to change"; exit 1; }
	$(call eco_clock_dump,$(ECO_BUILD)/tests/moved_clock_wire.def,$(ECO_BUILD)/tests/clock_tree_wire.txt,$(ECO_BUILD)/logs/clock_tree_wire.log)
	if diff -q $(ECO_BUILD)/tests/clock_tree_base.txt $(ECO_BUILD)/tests/clock_tree_wire.txt; then \
	  echo "clock tree: the comparison passed a changed clock wire"; exit 1; fi

# The sign-off command's port entries for the new budgets do not bind, because the locked entries for the
# same ports come first, so the project's own report holds the revision to them.
ECO_PORT_TARGETS := 4.5 5.8

eco-port-budgets: $(ECO_BUILD)/eco_finish.done
	$(MAKE) --no-print-directory port-budgets FLOW_BUILD=$(ECO_BUILD) PORT_SDC=constraints/eco/func.sdc \
	  PORT_TARGETS="$(ECO_PORT_TARGETS)"

# The report must refuse a copy of the revision's constraints with the lane budget cut to 4.2 ns.
eco-port-budgets-fails: $(ECO_BUILD)/eco_finish.done
	@mkdir -p $(ECO_BUILD)/tests
	sed 's/^set lane_delay .*/set lane_delay 4.2/' constraints/eco/func.sdc > $(ECO_BUILD)/tests/kind_func.sdc
	@! cmp -s constraints/eco/func.sdc $(ECO_BUILD)/tests/kind_func.sdc || { echo "no lane budget to change"; exit 1; }
	if $(MAKE) --no-print-directory port-budgets FLOW_BUILD=$(ECO_BUILD) PORT_SDC=$(ECO_BUILD)/tests/kind_func.sdc \
	  PORT_TARGETS="$(ECO_PORT_TARGETS)"; then echo "port budgets: the report passed a kind lane budget"; exit 1; fi
	grep 'FAIL the constraints' $(ECO_BUILD)/logs/port_budgets.log

# the revision's whole sign-off and its own checks
eco-signoff: eco $(ECO_BUILD)/handoff/concentrator_pins.csv $(ECO_BUILD)/handoff/concentrator_spares.csv
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-touched eco-clock-tree eco-port-budgets
	$(MAKE) --no-print-directory equiv scan DFT_STAGE=12_final FLOW_BUILD=$(ECO_BUILD) DFT_BUILD=build/dft_eco

# metal-only change on a copy of a routed revision, from an edit script that wires spare cells in
METAL_BASE ?= $(ECO_BASE)
METAL_BUILD ?= build/metal_trial
METAL_EDIT ?= tests/eco/metal_trial.tcl
METAL_CONFIG ?= signoff/metal_trial.toml
METAL_REGISTER ?= u_event_builder.enable_delay\[1\]\[1\]$$_DFF_P_

.PHONY: eco-metal metal-trial

eco-metal: $(METAL_BUILD)/12_final.odb

$(METAL_BUILD)/metal.stamp: FORCE
	$(call content_stamp,$@,$(METAL_BASE)/12_final.odb flow/eco_metal.tcl flow/finish.tcl $(wildcard tools/hooks/finish.tcl) \
	  $(METAL_EDIT) $(ECO_COMMON))

$(METAL_BUILD)/12_final.odb: $(METAL_BUILD)/metal.stamp
	@mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/reports $(METAL_BUILD)/macros
	cp -p $(METAL_BASE)/macros/* $(METAL_BUILD)/macros/
	cp $(METAL_BASE)/12_final.odb $(METAL_BUILD)/metal_start.odb
	METAL_EDIT=$(METAL_EDIT) METAL_REGISTER='$(METAL_REGISTER)' FLOW_BUILD=$(METAL_BUILD) \
	  $(LAYOUT_RUN) -log $(METAL_BUILD)/logs/eco_metal.log flow/eco_metal.tcl > /dev/null 2>&1 \
	  || { tail -20 $(METAL_BUILD)/logs/eco_metal.log; exit 1; }
	@grep '^metal trial\|^eco metal' $(METAL_BUILD)/logs/eco_metal.log
	FINISH_START=metal_route FLOW_BUILD=$(METAL_BUILD) \
	  $(LAYOUT_RUN) -log $(METAL_BUILD)/logs/finish.log flow/finish.tcl > /dev/null 2>&1 \
	  || { tail -20 $(METAL_BUILD)/logs/finish.log; exit 1; }
	@grep '^12_final' $(METAL_BUILD)/logs/finish.log

# the trial on the base, with the sign-off command's check that every base layer is as it was
metal-trial: eco-metal
	$(SIGNOFF) run $(METAL_CONFIG) --only frozen --out build/signoff/metal_trial
