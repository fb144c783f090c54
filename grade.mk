# Release 1.3: the 125 MHz speed grade, the base revision's outline and pins at a core period of 8.0 ns,
# built from rtl/ in its own folder, with its own constraints and sign-off configuration.
GRADE := concentrator_125
GRADE_BUILD := build/$(GRADE)
GRADE_CONFIG := signoff/$(GRADE).toml
GRADE_SDC := constraints/grade_125/func.sdc
GRADE_PERIOD := 8.0
# lane inputs 45% and uplink 55% of the period
GRADE_PORT_TARGETS := 3.6 4.4
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_BUILD)

.PHONY: grade grade-lists grade-checks grade-signoff grade-paths grade-pins grade-pins-fails grade-bench grade-reset

grade:
	$(GRADE_MAKE) gds picture

# the pin and spare lists first, because the sign-off run compares them with the committed ones
grade-lists: grade
	$(MAKE) --no-print-directory $(GRADE_BUILD)/handoff/concentrator_pins.csv $(GRADE_BUILD)/handoff/concentrator_spares.csv

# The grade's pins must be the base's: name, direction, edge, layer, place and width, leaving out the
# timing columns, which follow the period.
same_pins = diff <(grep -v '^\#' $(1) | cut -d, -f1-7) <(grep -v '^\#' $(2) | cut -d, -f1-7)
grade-pins: $(GRADE_BUILD)/handoff/concentrator_pins.csv
	$(call same_pins,doc/pins_base.csv,$<) > $(GRADE_BUILD)/logs/pins.diff || { head -5 $(GRADE_BUILD)/logs/pins.diff; exit 1; }
	@echo "pins: $$(grep -vc '^\#' $<) rows equal to doc/pins_base.csv"

# The comparison must refuse a copy with one pin moved by one track.
grade-pins-fails: $(GRADE_BUILD)/handoff/concentrator_pins.csv
	@mkdir -p $(GRADE_BUILD)/tests
	perl -pe 'if (!$$moved && s/^(lane_valid\[0\],input,west,met3,[0-9.]+,)([0-9.]+)/$$1 . sprintf("%.3f", $$2 + 0.46)/e) { $$moved = 1 }' \
	  $< > $(GRADE_BUILD)/tests/moved_pin.csv
	if cmp -s $< $(GRADE_BUILD)/tests/moved_pin.csv; then echo "no pin to move"; exit 1; fi
	if $(call same_pins,doc/pins_base.csv,$(GRADE_BUILD)/tests/moved_pin.csv) > $(GRADE_BUILD)/tests/moved_pin.diff; then \
	  echo "the pin comparison passed a moved pin"; exit 1; fi
	head -4 $(GRADE_BUILD)/tests/moved_pin.diff

# the project's checks, where the sign-off command does not measure
grade-checks: grade grade-pins
	$(GRADE_MAKE) check-floorplan stage-check STAGE_CHECK=12_final check-clocks check-edge-feeds fill-report
	$(GRADE_MAKE) port-budgets PORT_SDC=$(GRADE_SDC) PORT_TARGETS="$(GRADE_PORT_TARGETS)"
	$(GRADE_MAKE) DFT_STAGE=12_final DFT_BUILD=build/dft_$(GRADE) RESET_PERIOD=$(GRADE_PERIOD) equiv scan reset

# the locked testbench at 8.0 ns, and the reset check at 8.0 ns on the RTL and the grade's synthesis,
# which need no layout
grade-bench:
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/grade_bench

grade-reset:
	$(GRADE_MAKE) DFT_BUILD=build/dft_$(GRADE) RESET_PERIOD=$(GRADE_PERIOD) reset

grade-signoff: grade-lists
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# setup endpoints by path class at a stage that is already built
GRADE_STAGE ?= 12_final
grade-paths:
	REPORT_STAGE=$(GRADE_STAGE) FLOW_BUILD=$(GRADE_BUILD) $(LAYOUT_RUN) -log $(GRADE_BUILD)/logs/paths_$(GRADE_STAGE).log \
	  flow/report_classes.tcl > /dev/null 2>&1 || { tail -20 $(GRADE_BUILD)/logs/paths_$(GRADE_STAGE).log; exit 1; }
	python3 flow/path_classes.py $(GRADE_BUILD)/reports/$(GRADE_STAGE)_endpoints.txt
