# STANDARD-CELL LEAKAGE
# The threshold swap (release 1.4.1) against release 1.3, both measured on their
# routed netlists in the same run. The block is every tile instance of the top
# plus the top's own cells, and the cut is judged at LEAKAGE_CORNER.
LEAKAGE_BASE_TILE ?= $(BUILD)/dpc_tile/layout/dpc_tile.v
LEAKAGE_BASE_TOP ?= $(BUILD)/dpc_top_eco1/layout/dpc_top.v
LEAKAGE_NEW_TILE ?= $(BUILD)/dpc_tile_vt/layout/dpc_tile.v
LEAKAGE_NEW_TOP ?= $(BUILD)/dpc_top_vt/layout/dpc_top.v
LEAKAGE_CORNER ?= SS
LEAKAGE_OTHER_CORNERS ?= TT
LEAKAGE_MIN_CUT_PCT := 40
LEAKAGE_SDC_DIR ?= constraints
LEAKAGE_BANK_LIB ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
LEAKAGE_DIR ?= $(BUILD)/checks/leakage

LEAKAGE_CORNERS = $(LEAKAGE_CORNER) $(filter-out $(LEAKAGE_CORNER),$(LEAKAGE_OTHER_CORNERS))
LEAKAGE_RUNS = baseline:dpc_tile:$(LEAKAGE_BASE_TILE) baseline:dpc_top:$(LEAKAGE_BASE_TOP) \
  new:dpc_tile:$(LEAKAGE_NEW_TILE) new:dpc_top:$(LEAKAGE_NEW_TOP)

.PHONY: check-leakage

# The netlists are no prerequisites, so that the check never starts a layout
# run. A missing one fails its session, and with it the check. Every session
# runs, one at a time, before the verdict.
check-leakage:
	@rm -rf $(LEAKAGE_DIR) && mkdir -p $(LEAKAGE_DIR)
	@failed=0; \
	for corner in $(LEAKAGE_CORNERS); do for run in $(LEAKAGE_RUNS); do \
	  IFS=: read release level netlist <<< "$$run"; \
	  blocks=; macros=; \
	  if [ $$level = dpc_top ]; then blocks=dpc_tile; macros=$(LEAKAGE_BANK_LIB); fi; \
	  name=$(LEAKAGE_DIR)/$$release.$$level.$$corner; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) LEAKAGE_STEP=measure LEAKAGE_CORNER=$$corner \
	    LEAKAGE_RELEASE=$$release LEAKAGE_LEVEL=$$level LEAKAGE_NETLIST=$$netlist \
	    LEAKAGE_SDC=$(LEAKAGE_SDC_DIR)/$$level.func.sdc LEAKAGE_BLOCKS="$$blocks" \
	    LEAKAGE_MACRO_LIBS="$$macros" LEAKAGE_RESULT=$$name.txt \
	    $(PNR) scripts/check_leakage.tcl > $$name.log 2>&1 || failed=1; \
	  grep -h '^leakage' $$name.log || { failed=1; echo "leakage $$release $$level $$corner: no result, see $$name.log"; }; \
	done; done; \
	env LEAKAGE_STEP=verdict LEAKAGE_CORNER=$(LEAKAGE_CORNER) LEAKAGE_CORNERS="$(LEAKAGE_CORNERS)" \
	  LEAKAGE_MIN_CUT=$(LEAKAGE_MIN_CUT_PCT) LEAKAGE_DIR=$(LEAKAGE_DIR) \
	  LEAKAGE_REPORT=$(LEAKAGE_DIR)/leakage.rpt \
	  $(PNR) scripts/check_leakage.tcl > $(LEAKAGE_DIR)/verdict.log 2>&1 || failed=1; \
	grep -h '^leakage' $(LEAKAGE_DIR)/verdict.log || { failed=1; echo "leakage: no verdict, see $(LEAKAGE_DIR)/verdict.log"; }; \
	exit $$failed
