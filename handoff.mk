# views of the routed block for the chip's top level
# Each revision has its own build folder, constraints and sign-off configuration, all under its name.
HANDOFF_REVISIONS := concentrator concentrator_eco concentrator_125
HANDOFF_CONSTRAINTS_concentrator := constraints
HANDOFF_CONSTRAINTS_concentrator_eco := constraints/eco
HANDOFF_CONSTRAINTS_concentrator_125 := constraints/grade_125
# a mode that a revision does not constrain anew takes the base's SDC
handoff_mode_sdc = $(firstword $(wildcard $(HANDOFF_CONSTRAINTS_$(1))/$(2).sdc) constraints/$(2).sdc)
HANDOFF_TITLE_concentrator := Pins of the base revision
HANDOFF_TITLE_concentrator_eco := Pins of the ECO revision
HANDOFF_TITLE_concentrator_125 := Pins of the 125 MHz grade
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_CHECK_ROLES := slow fast
HANDOFF_SPEF_slow := ss_100C_1v60
HANDOFF_SPEF_fast := ff_n40C_1v95
HANDOFF_TOLERANCE_PCT := 2
HANDOFF_RECORD := runs/signoff.csv
TIMING_RUN := sta -no_splash -exit

.PHONY: handoff handoff-check handoff-check-fails spare-lists $(foreach r,$(HANDOFF_REVISIONS),handoff-$(r) handoff-check-$(r))

# The ECO revision's layout is made from the base's by its own stages, which run first.
handoff: handoff-concentrator eco
	$(MAKE) --no-print-directory handoff-concentrator_eco

handoff-check: handoff-check-concentrator eco
	$(MAKE) --no-print-directory handoff-check-concentrator_eco

spare-lists: build/concentrator/handoff/concentrator_spares.csv eco
	$(MAKE) --no-print-directory build/concentrator_eco/handoff/concentrator_spares.csv

# one revision: $(1) is its name, which is also that of its build folder and sign-off configuration
define handoff_revision
HANDOFF_VIEWS_$(1) := $$(addprefix build/$(1)/handoff/concentrator,.lef .v $$(foreach c,$(HANDOFF_CORNERS),_$$(c).spef))
HANDOFF_SDC_$(1) := $$(foreach m,$(HANDOFF_MODES),build/$(1)/handoff/concentrator_$$(m).sdc)
HANDOFF_SDC_SOURCES_$(1) := $$(sort $$(wildcard $(HANDOFF_CONSTRAINTS_$(1))/*.sdc constraints/*.sdc))
HANDOFF_PINS_$(1) := build/$(1)/handoff/concentrator_pins.csv build/$(1)/handoff/concentrator_pins.rst
HANDOFF_REPORT_$(1) ?= $$(firstword $$(wildcard build/signoff/$(1)/report.json build/signoff/$(1)/report.txt) \
  build/signoff/$(1)/report.json)

handoff-$(1): $$(addprefix build/$(1)/handoff/concentrator,.odb .def .gds) $$(HANDOFF_VIEWS_$(1)) \
  $$(HANDOFF_SDC_$(1)) $$(foreach c,$(HANDOFF_CORNERS),build/$(1)/handoff/concentrator_$$(c).lib) \
  $$(HANDOFF_PINS_$(1)) build/$(1)/handoff/concentrator_spares.csv build/$(1)/handoff/concentrator_signoff.txt

# The flow's GDS already has its pins on the drawing datatype as well, so a copy serves.
$$(addprefix build/$(1)/handoff/concentrator.,odb def gds): build/$(1)/handoff/concentrator.%: build/$(1)/12_final.%
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/handoff/views.stamp: build/$(1)/12_final.odb FORCE
	$$(call content_stamp,$$@,build/$(1)/12_final.odb build/$(1)/12_final.def flow/views.tcl flow/corners.tcl \
	  flow/stage.tcl flow/settings.tcl)

$$(HANDOFF_VIEWS_$(1)) &: build/$(1)/handoff/views.stamp
	@mkdir -p build/$(1)/handoff/logs
	FLOW_BUILD=build/$(1) $$(LAYOUT_RUN) -log build/$(1)/handoff/logs/views.log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -20 build/$(1)/handoff/logs/views.log; exit 1; }
	@for view in $$(HANDOFF_VIEWS_$(1)); do test -s $$$$view || { echo "empty: $$$$view"; exit 1; }; done

$$(foreach m,$(HANDOFF_MODES),$$(eval $$(call handoff_sdc,$(1),$$(m))))
$$(foreach c,$(HANDOFF_CORNERS),$$(eval $$(call timing_model,$(1),$$(c))))

$$(HANDOFF_PINS_$(1)) &: build/$(1)/12_final.odb build/$(1)/handoff/concentrator_func.sdc flow/pin_list.tcl handoff.mk
	FLOW_BUILD=build/$(1) PIN_LIST_TITLE="$(HANDOFF_TITLE_$(1))" \
	  $$(LAYOUT_RUN) -log build/$(1)/handoff/logs/pin_list.log flow/pin_list.tcl > /dev/null 2>&1 \
	  || { tail -20 build/$(1)/handoff/logs/pin_list.log; exit 1; }

build/$(1)/handoff/concentrator_spares.csv: build/$(1)/12_final.def flow/spare_list.py
	@mkdir -p $$(@D)
	python3 flow/spare_list.py $$< $$@ --prefix spare_ --macro-lef $$(wildcard build/$(1)/macros/*.lef) --reach 300

# excerpt of the last sign-off run of this revision
build/$(1)/handoff/concentrator_signoff.txt: build/$(1)/12_final.def FORCE
	python3 flow/signoff_excerpt.py $$(HANDOFF_REPORT_$(1)) --layout build/$(1)/12_final.def -o $$@

# the hand-off SDC alone against the recorded sign-off slacks
$$(foreach m,$(HANDOFF_MODES),$$(foreach r,$(HANDOFF_CHECK_ROLES),$$(eval $$(call check_session,$(1),check,$$(m),$$(r),build/$(1)/handoff/concentrator_$$(m).sdc))))

handoff-check-$(1): $$(foreach m,$(HANDOFF_MODES),$$(foreach r,$(HANDOFF_CHECK_ROLES),build/$(1)/handoff/check/$$(m)_$$(r).txt))
	python3 flow/compare_slacks.py --record $(HANDOFF_RECORD) --name $(1) --percent $(HANDOFF_TOLERANCE_PCT) $$^
endef

# a mode's SDC with every port delay resolved on the final layout
define handoff_sdc
build/$(1)/handoff/sdc_$(2).stamp: build/$(1)/handoff/concentrator_ss_100C_1v60.spef $(call handoff_mode_sdc,$(1),$(2)) FORCE
	$$(call content_stamp,$$@,build/$(1)/12_final.odb build/$(1)/handoff/concentrator_ss_100C_1v60.spef \
	  $$(HANDOFF_SDC_SOURCES_$(1)) flow/handoff_sdc.tcl flow/settings.tcl)

build/$(1)/handoff/concentrator_$(2).sdc: build/$(1)/handoff/sdc_$(2).stamp
	FLOW_BUILD=build/$(1) HANDOFF_MODE_SDC=$(call handoff_mode_sdc,$(1),$(2)) HANDOFF_SDC=$$@ \
	  $$(LAYOUT_RUN) -log build/$(1)/handoff/logs/sdc_$(2).log flow/handoff_sdc.tcl > /dev/null 2>&1 \
	  || { tail -20 build/$(1)/handoff/logs/sdc_$(2).log; exit 1; }
	@grep 'arrival:' build/$(1)/handoff/logs/sdc_$(2).log
endef

# One corner a session, because with several loaded the fast model gets the slow delays.
define timing_model
build/$(1)/handoff/model_$(2).stamp: build/$(1)/handoff/concentrator_$(2).spef build/$(1)/handoff/concentrator_func.sdc FORCE
	$$(call content_stamp,$$@,build/$(1)/12_final.odb build/$(1)/handoff/concentrator_$(2).spef \
	  build/$(1)/handoff/concentrator_func.sdc $$(wildcard build/$(1)/macros/*.lib) flow/timing_model.tcl flow/settings.tcl)

build/$(1)/handoff/concentrator_$(2).lib: build/$(1)/handoff/model_$(2).stamp
	FLOW_BUILD=build/$(1) VIEW_CORNER=$(2) $$(LAYOUT_RUN) -log build/$(1)/handoff/logs/timing_model_$(2).log \
	  flow/timing_model.tcl > /dev/null 2>&1 || { tail -20 build/$(1)/handoff/logs/timing_model_$(2).log; exit 1; }
	@test -s $$@
endef

# The check reads the views as the top level will, so it runs in the open timer alone.
# $(1) revision, $(2) folder, $(3) mode, $(4) corner role, $(5) SDC
define check_session
build/$(1)/handoff/$(2)/$(3)_$(4).txt: $(5) build/$(1)/handoff/concentrator_$(HANDOFF_SPEF_$(4)).spef \
  build/$(1)/handoff/concentrator.v flow/handoff_check.tcl FORCE
	@mkdir -p $$(@D)
	rm -f $$@
	FLOW_BUILD=build/$(1) CHECK_MODE=$(3) CHECK_ROLE=$(4) CHECK_SDC=$(5) CHECK_RESULT=$$@ \
	  CHECK_SPEF=build/$(1)/handoff/concentrator_$(HANDOFF_SPEF_$(4)).spef \
	  $$(TIMING_RUN) flow/handoff_check.tcl > build/$(1)/handoff/$(2)/$(3)_$(4).log 2>&1 \
	  || { tail -5 build/$(1)/handoff/$(2)/$(3)_$(4).log; exit 1; }
	@cat $$@
endef

$(foreach r,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(r))))

# The check must refuse an SDC with the uplink budget raised, an SDC that reads another file, and a
# missing sign-off report.
HANDOFF_BROKEN := build/concentrator/handoff/check_broken

$(HANDOFF_BROKEN)/concentrator_func.sdc: build/concentrator/handoff/concentrator_func.sdc
	@mkdir -p $(@D)
	sed 's/^set uplink_budget .*/set uplink_budget 0.95/' $< > $@
	@! cmp -s $< $@ || { echo "the broken copy has no changed budget"; exit 1; }

$(HANDOFF_BROKEN)/concentrator_sourcing.sdc: build/concentrator/handoff/concentrator_func.sdc
	@mkdir -p $(@D)
	{ cat $<; echo "source constraints/common.sdc"; } > $@

$(foreach r,$(HANDOFF_CHECK_ROLES),$(eval $(call check_session,concentrator,check_broken,func,$(r),$(HANDOFF_BROKEN)/concentrator_func.sdc)))

handoff-check-fails: $(foreach r,$(HANDOFF_CHECK_ROLES),$(HANDOFF_BROKEN)/func_$(r).txt build/concentrator/handoff/check/shift_$(r).txt) \
  $(HANDOFF_BROKEN)/concentrator_sourcing.sdc
	if python3 flow/compare_slacks.py --record $(HANDOFF_RECORD) --name concentrator --percent $(HANDOFF_TOLERANCE_PCT) \
	  $(filter %.txt,$^) > $(HANDOFF_BROKEN)/compare.log 2>&1; then \
	  echo "the hand-off check passed a raised uplink budget"; exit 1; fi
	grep 'OUTSIDE\|outside' $(HANDOFF_BROKEN)/compare.log
	if FLOW_BUILD=build/concentrator CHECK_MODE=func CHECK_ROLE=slow CHECK_SDC=$(HANDOFF_BROKEN)/concentrator_sourcing.sdc \
	  CHECK_SPEF=build/concentrator/handoff/concentrator_ss_100C_1v60.spef CHECK_RESULT=$(HANDOFF_BROKEN)/sourcing.txt \
	  $(TIMING_RUN) flow/handoff_check.tcl > $(HANDOFF_BROKEN)/sourcing.log 2>&1; then \
	  echo "the hand-off check read an SDC that sources another file"; exit 1; fi
	grep 'not self-contained' $(HANDOFF_BROKEN)/sourcing.log
	if python3 flow/signoff_excerpt.py $(HANDOFF_BROKEN)/no_report.json --layout build/concentrator/12_final.def \
	  -o $(HANDOFF_BROKEN)/no_report.txt > $(HANDOFF_BROKEN)/no_report.log 2>&1; then \
	  echo "the sign-off excerpt passed without a report"; exit 1; fi
	cat $(HANDOFF_BROKEN)/no_report.log
