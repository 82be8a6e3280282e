# OWN CHECKS
# Targets of the specification that sign-off does not measure.
CHECKS_DIR ?= $(BUILD)/checks
SLVT_MAX_PCT := 25
IDLE_POWER_MAX_PCT := 15

.PHONY: checks check-xstate check-xstate-gates check-vt check-idle-power
checks: check-xstate check-xstate-gates check-vt check-idle-power

# FOUR-STATE RESET
XCHECK_HARNESS ?= tests/xcheck/dpc_xcheck_probe.sv tests/xcheck/dpc_xcheck_tb.sv
XCHECK_DESIGN ?= design.json
XCHECK_MODELS ?= $(CELL_MODELS)
KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

check-xstate:
	tclsh scripts/check_xstate.tcl -sim '$(XCHECK_SIM)' -design $(XCHECK_DESIGN) \
	  -models '$(XCHECK_MODELS)' -harness '$(XCHECK_HARNESS)' -out $(CHECKS_DIR)/xstate

# The same harness on the netlists, with the kit's cell models in place of the RTL.
XCHECK_NETLISTS ?= $(TOP_NETLIST) $(TILE_NETLIST)

check-xstate-gates: $(XCHECK_NETLISTS)
	tclsh scripts/check_xstate.tcl -sim '$(XCHECK_SIM_GATES)' -models models/fakeregfile_128x64.v \
	  -kit_models '$(KIT_MODELS)' -netlists '$(XCHECK_NETLISTS)' \
	  -harness '$(XCHECK_HARNESS)' -out $(CHECKS_DIR)/xstate_gates

# VT SHARE
# Synthesized netlists until the flow writes the final ones.
VT_NETLISTS ?= dpc_tile=$(TILE_NETLIST) dpc_top=$(TOP_NETLIST)

check-vt: $(foreach pair,$(VT_NETLISTS),$(lastword $(subst =, ,$(pair))))
	tclsh scripts/check_vt.tcl -max $(SLVT_MAX_PCT) $(VT_NETLISTS)

# IDLE POWER
# Activity of the RTL bench on the routed netlists of both levels, with their
# clock trees and extracted parasitics, at the typical corner. The timer runs
# four threads, so its sessions run one at a time.
POWER_TILE_NETLIST ?= $(BUILD)/dpc_tile/layout/dpc_tile.v
POWER_TOP_NETLIST ?= $(BUILD)/dpc_top/layout/dpc_top.v
POWER_TILE_SPEF ?= $(BUILD)/dpc_tile/layout/dpc_tile.spef
POWER_TOP_SPEF ?= $(BUILD)/dpc_top/layout/dpc_top.spef
POWER_TIMER ?= $(PNR)
POWER_JOBS ?= 1
POWER_TILES ?= all
POWER_DESIGN ?= design.json
POWER_MODELS ?= $(CELL_MODELS)
POWER_DIR ?= $(CHECKS_DIR)/idle_power

check-idle-power: $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_TILE_SPEF) $(POWER_TOP_SPEF)
	python3 scripts/check_idle_power.py --sim '$(POWER_SIM)' --sim-activity '$(POWER_SIM_ACTIVITY)' \
	  --design $(POWER_DESIGN) --models $(POWER_MODELS) \
	  --tile-netlist $(POWER_TILE_NETLIST) --top-netlist $(POWER_TOP_NETLIST) \
	  --tile-spef $(POWER_TILE_SPEF) --top-spef $(POWER_TOP_SPEF) --timer '$(POWER_TIMER)' \
	  --sdc-tile constraints/dpc_tile.func.sdc --sdc-top constraints/dpc_top.func.sdc \
	  --platform $(PLATFORM_DIR) --tiles $(POWER_TILES) --jobs $(POWER_JOBS) \
	  --limit-pct $(IDLE_POWER_MAX_PCT) --out $(POWER_DIR)
