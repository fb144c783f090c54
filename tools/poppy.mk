SIM_TOOL := poppy

# Flops and latches of the kit's cell models get 1 ns to their outputs, so that a clock tree of
# zero-delay buffers cannot race the data between two flops.
SIM_DEFINES := FUNCTIONAL UNIT_DELAY=\#1

# Four-state run from X, timing checks off. $(call simulate,TOP,FILES,INCLUDE_DIRS,LOG,EXTRA)
simulate = $(SIM_TOOL) sim --threads $(THREADS) -nospecify $(addprefix -D,$(SIM_DEFINES)) \
  $(addprefix +incdir+,$(3)) $(5) $(2) --top $(1) > $(4) 2>&1

