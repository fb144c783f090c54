EQUIV_TOOL := eqcheck
REFERENCE_TOOL := gatesyn
EQUIV_WALL_S := 1800
EQUIV_TEMPLATE := tools/eqcheck_job.tpl

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))
zero_map = $(subst :,:$(space),$(subst $(space),$(comma)$(space),$(addsuffix :0,$(1))))

# The checker refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the resolved build folder with its inputs one folder below. Only exit 0 passes, because a real
# difference can also end as no answer (exit 2). The job turns the pulse rule off for the two
# clocks, so glitches on clocks and resets are not checked.
define EQUIV_RUN
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(EQUIV_LIBS) $(EQUIV_DIR)/in/
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	cp $(EQUIV_COPY) $(EQUIV_DIR)/in/net.v
	$(REFERENCE_TOOL) ref --top $(DFT_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(THREADS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	sed -e "s|@TOP@|$(DFT_TOP)|" \
	  -e "s|@LIBERTY@|$(call quoted_list,$(addprefix in/,$(notdir $(EQUIV_LIBS))))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" \
	  -e "s|@CONSTANTS@|$(call zero_map,$(EQUIV_HELD))|" \
	  -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" \
	  $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	folder="$$(realpath $(EQUIV_DIR))"; cd "$$folder" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" "$$folder/run.log"; \
	  if [ $$status -ne 0 ]; then tail -20 "$$folder/run.log"; exit 1; fi
endef
