# RTL TIMING FIGURES
# The link, APB and reset timing that the documents state, measured on ECO
# 2's sources at LANES 4, 3 and 2. Outside CI.
TIMING_DIR ?= $(BUILD)/timing

.PHONY: rtl-timing
rtl-timing: $(BUILD)/dpc_top_eco2/src/patched.done
	tclsh tests/timing/run_timing.tcl -sim '$(TIMING_SIM)' -design eco/dpc_top_eco2.json \
	  -src $(BUILD)/dpc_top_eco2/src -out $(TIMING_DIR) -jobs $(TIMING_JOBS)
