# views of the routed block for the chip's top level
# Each revision has its own build folder, constraints and sign-off configuration, all under its name.
HANDOFF_REVISIONS := concentrator concentrator_eco
HANDOFF_CONSTRAINTS_concentrator := constraints
HANDOFF_CONSTRAINTS_concentrator_eco := constraints/eco
HANDOFF_TITLE_concentrator := Pins of the base revision
HANDOFF_TITLE_concentrator_eco := Pins of the ECO revision
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: handoff $(foreach r,$(HANDOFF_REVISIONS),handoff-$(r))

# The ECO's layout is made elsewhere, so its views are built only once that layout exists.
ifneq ($(wildcard build/concentrator_eco/12_final.odb),)
HANDOFF_BUILT := concentrator concentrator_eco
else
HANDOFF_BUILT := concentrator
endif
HANDOFF_SKIPPED = $(if $(filter concentrator_eco,$(HANDOFF_BUILT)),,@echo "skipped the ECO revision: build/concentrator_eco has no 12_final.odb")

handoff: $(foreach r,$(HANDOFF_BUILT),handoff-$(r))
	$(HANDOFF_SKIPPED)

# one revision: $(1) is its name, which is also that of its build folder and sign-off configuration
define handoff_revision
HANDOFF_VIEWS_$(1) := $$(addprefix build/$(1)/handoff/concentrator,.lef .v $$(foreach c,$(HANDOFF_CORNERS),_$$(c).spef))
HANDOFF_SDC_$(1) := $$(foreach m,$(HANDOFF_MODES),build/$(1)/handoff/concentrator_$$(m).sdc)
HANDOFF_SDC_SOURCES_$(1) := $$(sort $$(wildcard $(HANDOFF_CONSTRAINTS_$(1))/*.sdc) constraints/common.sdc)
HANDOFF_PINS_$(1) := build/$(1)/handoff/concentrator_pins.csv build/$(1)/handoff/concentrator_pins.rst
HANDOFF_REPORT_$(1) ?= $$(firstword $$(wildcard build/signoff/$(1)/report.json build/signoff/$(1)/report.txt) \
  build/signoff/$(1)/report.json)

handoff-$(1): $$(addprefix build/$(1)/handoff/concentrator,.odb .def .gds) $$(HANDOFF_VIEWS_$(1)) \
  $$(HANDOFF_SDC_$(1)) $$(foreach c,$(HANDOFF_CORNERS),build/$(1)/handoff/concentrator_$$(c).lib) \
  $$(HANDOFF_PINS_$(1)) build/$(1)/handoff/concentrator_signoff.txt

# The flow's GDS already has its pins on the drawing datatype as well, so a copy serves.
$$(addprefix build/$(1)/handoff/concentrator.,odb def gds): build/$(1)/handoff/concentrator.%: build/$(1)/12_final.%
	@mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/handoff/views.stamp: build/$(1)/12_final.odb FORCE
	$$(call content_stamp,$$@,build/$(1)/12_final.odb flow/views.tcl flow/settings.tcl)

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

# excerpt of the last sign-off run of this revision
build/$(1)/handoff/concentrator_signoff.txt: build/$(1)/12_final.def FORCE
	python3 flow/signoff_excerpt.py $$(HANDOFF_REPORT_$(1)) --layout build/$(1)/12_final.def -o $$@

endef

# a mode's SDC with every port delay resolved on the final layout
define handoff_sdc
build/$(1)/handoff/sdc_$(2).stamp: build/$(1)/handoff/concentrator_ss_100C_1v60.spef $(HANDOFF_CONSTRAINTS_$(1))/$(2).sdc FORCE
	$$(call content_stamp,$$@,build/$(1)/12_final.odb build/$(1)/handoff/concentrator_ss_100C_1v60.spef \
	  $$(HANDOFF_SDC_SOURCES_$(1)) flow/handoff_sdc.tcl flow/settings.tcl)

build/$(1)/handoff/concentrator_$(2).sdc: build/$(1)/handoff/sdc_$(2).stamp
	FLOW_BUILD=build/$(1) HANDOFF_MODE_SDC=$(HANDOFF_CONSTRAINTS_$(1))/$(2).sdc HANDOFF_SDC=$$@ \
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

$(foreach r,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(r))))
