SHELL := /bin/bash
FLOW_BUILD ?= build/concentrator
export FLOW_BUILD

include flow.mk
include dft.mk
include handoff.mk
include bench.mk
include eco.mk
include grade.mk

CONFIG := signoff/concentrator.toml
SIGNOFF := signoff
SIGNOFF_JOBS ?= $(shell nproc)

.PHONY: check model-test cases bench-signoff early stage-check check-floorplan-fails edge-feeds check-edge-feeds \
  check-edge-feeds-fails port-budgets eco-budgets signoff

# the checks that CI runs on every landing
check:
	bash scripts/run_checks.sh

model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# testbench, coverage and mutants on the RTL, through the sign-off command
bench-signoff:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# constraints and taps on the placed layout
early: $(FLOW_BUILD)/8_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/8_place.def --out build/signoff/early

# legal placement, supplies and slack of the placed layout against the pending list
STAGE_CHECK ?= 8_place
stage-check: $(FLOW_BUILD)/$(STAGE_CHECK).odb
	CHECK_STAGE=$(STAGE_CHECK) $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/check_$(STAGE_CHECK).log flow/check_stage.tcl > /dev/null 2>&1; \
	  status=$$?; grep '^PASS\|^FAIL' $(FLOW_BUILD)/logs/check_$(STAGE_CHECK).log; exit $$status

# The floorplan check must refuse a copy of the placed layout with one macro turned, one without the
# spare group that alone covers some register, and one with a spare group moved into a lane gap while no
# group is listed as an exception.
check-floorplan-fails: $(FLOW_BUILD)/8_place.odb
	@mkdir -p $(FLOW_BUILD)/tests
	GOOD_DEF=$(FLOW_BUILD)/8_place.def BAD_DEF=$(FLOW_BUILD)/tests/rotated_macro.def \
	  $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/rotate_macro.log tests/floorplan/rotate_macro.tcl > /dev/null 2>&1
	if CHECK_DEF=$(FLOW_BUILD)/tests/rotated_macro.def $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/check_rotated.log \
	  flow/check_floorplan.tcl > /dev/null 2>&1; then echo "floorplan check passed a turned macro"; exit 1; fi
	grep -c 'orientation' $(FLOW_BUILD)/logs/check_rotated.log
	GOOD_DEF=$(FLOW_BUILD)/8_place.def BAD_DEF=$(FLOW_BUILD)/tests/spare_group_removed.def \
	  $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/remove_spare_group.log tests/floorplan/remove_spare_group.tcl > /dev/null 2>&1
	@grep '^removed' $(FLOW_BUILD)/logs/remove_spare_group.log
	if CHECK_DEF=$(FLOW_BUILD)/tests/spare_group_removed.def $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/check_spare_group.log \
	  flow/check_floorplan.tcl > /dev/null 2>&1; then echo "floorplan check passed a layout without a spare group"; exit 1; fi
	grep 'from the nearest spare group' $(FLOW_BUILD)/logs/check_spare_group.log
	GOOD_DEF=$(FLOW_BUILD)/8_place.def BAD_DEF=$(FLOW_BUILD)/tests/spare_group_in_gap.def \
	  $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/move_spare_group.log tests/floorplan/move_spare_group.tcl > /dev/null 2>&1
	@grep '^moved spare group' $(FLOW_BUILD)/logs/move_spare_group.log
	if SPARE_GAP_EXCEPTIONS= CHECK_DEF=$(FLOW_BUILD)/tests/spare_group_in_gap.def $(LAYOUT_RUN) \
	  -log $(FLOW_BUILD)/logs/check_gap_group.log flow/check_floorplan.tcl > /dev/null 2>&1; then \
	  echo "floorplan check passed a spare group in a lane gap"; exit 1; fi
	group=$$(sed -n 's/^moved spare group \(g[0-9]*\) .*/\1/p' $(FLOW_BUILD)/logs/move_spare_group.log); \
	  grep "spare group $$group stands in" $(FLOW_BUILD)/logs/check_gap_group.log

# supply feeds at both ends of every met5 strap, where the top level joins the grid
FEEDS := signoff/concentrator.feeds.toml

edge-feeds: $(FLOW_BUILD)/12_final.odb
	python3 signoff/edge_feeds.py $(FLOW_BUILD)/12_final.def $(FEEDS)

check-edge-feeds: $(FLOW_BUILD)/12_final.odb
	python3 signoff/edge_feeds.py $(FLOW_BUILD)/12_final.def $(FEEDS) --check

# The feed check must refuse a copy of the routed DEF whose first met5 strap starts 40 um late, and a list
# with one point moved.
check-edge-feeds-fails: $(FLOW_BUILD)/12_final.odb
	@mkdir -p $(FLOW_BUILD)/tests
	perl -pe 'if (!$$cut && s/(NEW met5 \d+ \+ SHAPE STRIPE \( )(\d+) /$$1 . ($$2 + 40000) . " "/e) { $$cut = 1 }' \
	  $(FLOW_BUILD)/12_final.def > $(FLOW_BUILD)/tests/cut_strap.def
	if cmp -s $(FLOW_BUILD)/12_final.def $(FLOW_BUILD)/tests/cut_strap.def; then echo "no met5 strap to cut"; exit 1; fi
	@mkdir -p $(FLOW_BUILD)/logs
	if python3 signoff/edge_feeds.py $(FLOW_BUILD)/tests/cut_strap.def $(FLOW_BUILD)/tests/cut_strap.feeds.toml \
	  > $(FLOW_BUILD)/logs/cut_strap.log 2>&1; then echo "feed check passed a cut strap"; exit 1; fi
	grep 'lies on no routed met5 strap' $(FLOW_BUILD)/logs/cut_strap.log
	perl -pe 'if (!$$moved && s/(\["met5", [0-9.]+, [0-9.]+)\]/$${1}1]/) { $$moved = 1 }' $(FEEDS) \
	  > $(FLOW_BUILD)/tests/moved_point.feeds.toml
	if cmp -s $(FEEDS) $(FLOW_BUILD)/tests/moved_point.feeds.toml; then echo "no feed point to move"; exit 1; fi
	if python3 signoff/edge_feeds.py $(FLOW_BUILD)/12_final.def $(FLOW_BUILD)/tests/moved_point.feeds.toml --check \
	  > $(FLOW_BUILD)/logs/moved_point.log 2>&1; then echo "feed check passed a moved point"; exit 1; fi
	grep 'differs from the feeds' $(FLOW_BUILD)/logs/moved_point.log

# port budgets of a routed revision: its constraints must be at least as tight as the targets, and met
PORT_SDC ?= constraints/func.sdc
PORT_TARGETS ?= 4.0176 4.9104
port-budgets: $(FLOW_BUILD)/12_final.odb
	PORT_SDC=$(PORT_SDC) PORT_TARGETS="$(PORT_TARGETS)" $(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/port_budgets.log \
	  flow/check_port_budgets.tcl > /dev/null 2>&1; status=$$?; \
	  grep -A4 '^ports\|^port budgets' $(FLOW_BUILD)/logs/port_budgets.log; exit $$status

# port paths of the routed layout at this revision's budgets and at those of the uplink move
eco-budgets: $(FLOW_BUILD)/12_final.odb
	$(LAYOUT_RUN) -log $(FLOW_BUILD)/logs/eco_budgets.log flow/report_eco_budgets.tcl > /dev/null 2>&1
	cat $(FLOW_BUILD)/reports/eco_budgets.txt

# Release 1.4: every revision built from rtl/ in a clean checkout, the base, the ECO revision made from
# it and the 125 MHz grade, each with the project's checks and then the sign-off command, one at a time,
# and the hand-off views of all three. The pin and spare lists go first, because the sign-off runs
# compare them with the committed ones.
SIGNOFF_FLAGS ?=
BASE_LISTS := build/concentrator/handoff/concentrator_pins.csv build/concentrator/handoff/concentrator_spares.csv

signoff:
	$(MAKE) --no-print-directory gds picture $(BASE_LISTS)
	$(MAKE) --no-print-directory check-edge-feeds check-floorplan stage-check STAGE_CHECK=12_final check-clocks port-budgets
	$(MAKE) --no-print-directory equiv scan reset DFT_STAGE=12_final
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory grade-lists
	$(MAKE) --no-print-directory grade-checks
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory handoff handoff-$(GRADE)
