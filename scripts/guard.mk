# GUARD BAND OF THE THRESHOLD SWAP
# The flow's timer, sign-off and flat timing read on the same endpoints of
# release 1.3's layouts (the tile of release 1.2 and ECO 1's top), which gives
# the guard band and the windows that the specification's section on leakage
# recovery takes. Sign-off's timing tables come from a run of its slack check
# alone at each level, in a folder of its own. The endpoints are the
# GUARD_ENDPOINTS worst of each check, mode and corner in sign-off, and every
# other one within GUARD_WINDOW_PS of the worst. The tables stand in
# $(GUARD_DIR)/guard.txt. Any session that fails or leaves no table fails the
# target, after every session has run.
GUARD_DIR ?= $(BUILD)/guard
GUARD_ENDPOINTS ?= 500
GUARD_WINDOW_PS ?= 60
GUARD_TILE_MODES := func shift
GUARD_TOP_MODES := func shift capture
GUARD_TOP_NETLIST = $(ECO1_TOP_NETLIST)
GUARD_FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(ECO1_TOP_NETLIST) TOP_SPEF=$(ECO1_TOP_SPEF) \
  TILE_NETLIST=$(ECO1_TILE_NETLIST) TILE_SPEF=$(ECO1_TILE_SPEF)
GUARD_COMPARE = COMPARE_CHECKS='setup hold' COMPARE_CORNERS='SS FF' ENDPOINTS=$(GUARD_ENDPOINTS) \
  ENDPOINT_WINDOW_PS=$(GUARD_WINDOW_PS) SPEF_FILE=

.PHONY: vt-guard

vt-guard: gds views eco1-gds
	@rm -rf $(GUARD_DIR) && mkdir -p $(GUARD_DIR)/signoff $(GUARD_DIR)/compare $(GUARD_DIR)/flat
	@failed=0; \
	for level in dpc_tile dpc_top_eco1; do \
	  signoff run signoff/$$level.toml --only slack -j $(SIGNOFF_JOBS) --out $(GUARD_DIR)/signoff/$$level \
	    > $(GUARD_DIR)/signoff/$$level.log 2>&1; \
	  grep -E '^SIGNOFF ' $(GUARD_DIR)/signoff/$$level.log | tail -1; \
	  grep -qE '^SIGNOFF (PASS|PARTIAL)' $(GUARD_DIR)/signoff/$$level.log || failed=1; \
	done; \
	for mode in $(GUARD_TILE_MODES); do \
	  env $(dpc_tile_ENV) SDC_FILE=constraints/dpc_tile.$$mode.sdc $(GUARD_COMPARE) \
	    SIGNOFF_TIMING=$(GUARD_DIR)/signoff/dpc_tile/timing/$$mode COMPARE_REPORT=$(GUARD_DIR)/compare/dpc_tile.$$mode.tsv \
	    $(PNR) scripts/compare_slack.tcl > $(GUARD_DIR)/compare/dpc_tile.$$mode.log 2>&1 || failed=1; \
	  grep -h '^compare ' $(GUARD_DIR)/compare/dpc_tile.$$mode.log | sed "s/^/dpc_tile $$mode: /"; \
	done; \
	for mode in $(GUARD_TOP_MODES); do \
	  env $(ECO1_ENV) SDC_FILE=constraints/dpc_top.$$mode.sdc $(GUARD_COMPARE) \
	    SIGNOFF_TIMING=$(GUARD_DIR)/signoff/dpc_top_eco1/timing/$$mode COMPARE_REPORT=$(GUARD_DIR)/compare/dpc_top.$$mode.tsv \
	    $(PNR) scripts/compare_slack.tcl > $(GUARD_DIR)/compare/dpc_top.$$mode.log 2>&1 || failed=1; \
	  grep -h '^compare ' $(GUARD_DIR)/compare/dpc_top.$$mode.log | sed "s/^/dpc_top $$mode: /"; \
	done; \
	python3 scripts/guard_tables.py lists --dir $(GUARD_DIR) --top-netlist $(GUARD_TOP_NETLIST) || failed=1; \
	for corner in SS FF; do for mode in $(GUARD_TOP_MODES); do \
	  run=$(GUARD_DIR)/flat/$$mode.$$corner; \
	  env $(GUARD_FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/dpc_top.$$mode.sdc \
	    FLAT_SLACK_MIN=0 FLAT_PATHS=20 FLAT_REPORT=$$run.rpt FLAT_ENDPOINTS=$$run.list \
	    FLAT_ENDPOINT_SLACK=$$run.endpoints.tsv $(PNR) scripts/flat_timing.tcl > $$run.log 2>&1 || failed=1; \
	  grep -h '^flat .* verdict ' $$run.log || { failed=1; echo "flat $$mode $$corner: no verdict, see $$run.log"; }; \
	done; done; \
	python3 scripts/guard_tables.py tables --dir $(GUARD_DIR) > $(GUARD_DIR)/guard.txt || failed=1; \
	cat $(GUARD_DIR)/guard.txt; \
	echo "guard band tables, $(GUARD_DIR)/guard.txt: $$([ $$failed = 0 ] && echo done || echo FAIL)"; \
	exit $$failed
