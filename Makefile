SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
STAMPS := $(BUILD)/stamps

include tools/tools.mk
-include tools/timing.mk
-include tools/scan.mk

# SOURCES
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(2)))' $(1))
TOP_RTL := $(call json_list,design.json,["files"])
TILE_RTL := $(call json_list,designs/dpc_tile.json,["files"])

.PHONY: all rtl-lint synth synth-tile synth-top check-design early clean-synth FORCE
all: synth

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and its settings. It is rewritten only when they
# change, so a stage reruns on a change of content and never on a touched date.
# The arguments are the stamp's name, the input files and the settings.
define content_stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

# RTL CHECKS
$(eval $(call content_stamp,lint,$(TOP_RTL) $(CELL_MODELS),$(LINT)))

rtl-lint: $(STAMPS)/lint.done

$(STAMPS)/lint.done: $(STAMPS)/lint.md5
	$(LINT) --top dpc_top $(TOP_RTL)
	$(LINT) --top dpc_tile $(TILE_RTL)
	@touch $@

# SYNTHESIS
TILE_NETLIST := $(BUILD)/dpc_tile/synth/dpc_tile.v
TOP_NETLIST := $(BUILD)/dpc_top/synth/dpc_top.v

$(eval $(call content_stamp,synth_tile,$(TILE_RTL) constraints/dpc_tile.func.sdc $(SYNTH_SCRIPT),$(PLATFORM_DIR) dpc_tile))
$(eval $(call content_stamp,synth_top,$(TOP_RTL) constraints/dpc_top.func.sdc $(SYNTH_SCRIPT),$(PLATFORM_DIR) dpc_top))

synth: synth-tile synth-top
synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

$(TILE_NETLIST): $(STAMPS)/synth_tile.md5
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) dpc_tile $(@D) "" $(TILE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# The tile stands as a black box made from its RTL ports.
$(TOP_NETLIST): $(STAMPS)/synth_top.md5
	@rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) dpc_top $(@D) "dpc_tile" $(TOP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# SIGN-OFF CHECKS
check-design:
	signoff run signoff/dpc_tile.toml --only lock,design --out $(BUILD)/signoff/dpc_tile.design
	signoff run signoff/dpc_top.toml --only lock,design --out $(BUILD)/signoff/dpc_top.design

# Constraints against the synthesized netlists, until the flow places each level.
EARLY_TILE ?= $(TILE_NETLIST)
EARLY_TOP ?= $(TOP_NETLIST)

early: $(EARLY_TILE) $(EARLY_TOP)
	signoff run signoff/dpc_tile.toml --early $(EARLY_TILE) --out $(BUILD)/signoff/dpc_tile.early
	signoff run signoff/dpc_top.toml --early $(EARLY_TOP) --out $(BUILD)/signoff/dpc_top.early

# CONTINUOUS INTEGRATION
# Sign-off on the sources at both levels and of the ECOs, the layout flow at
# full size with ECO 1 on the routed top, the threshold swap at both levels
# and ECO 2 on the swapped top, the early sign-off on each placed database,
# and the project's own checks.
# signoff exits 0 on PARTIAL and OPEN, so only a failure fails the run.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 3
CI_LAYOUT_CORES ?= 8
CI_SIGNOFF_CORES ?= 4
CI_SIDE_CORES ?= 3

.PHONY: ci ci-run ci-layout-lane ci-signoff-top ci-side-lane ci-signoff-tile ci-signoff-vt

# The run is three lanes side by side, each one job at a time, so it takes at
# most CI_LAYOUT_CORES + CI_SIGNOFF_CORES + CI_SIDE_CORES threads (15). The
# layout sessions take CI_LAYOUT_CORES, and every other tool in that lane 4.
# After a failure the other lanes go on, so that one run reports every failing check.
ci:
	$(MAKE) --no-print-directory --jobs=$(CI_JOBS) --output-sync=target --keep-going \
	  PLACE_CORES=$(CI_LAYOUT_CORES) EARLY_CORES=$(CI_SIDE_CORES) ci-run

ci-run: ci-layout-lane ci-signoff-top ci-side-lane

.NOTPARALLEL: ci-layout-lane ci-side-lane views check_floorplan equiv equiv-tile equiv-top equiv-booth check-scan

# LAYOUT LANE
# The tile's views and GDS come straight after its route, so that they are in
# place before the top's flow and the early run of the top need them. The
# threshold swap then runs on the routed tile and on ECO 1's top, and ECO 2
# on the swapped top.
ci-layout-lane: synth-tile synth-top dpc_tile_route views dpc_tile_gds dpc_top_route ci-flow \
  check_floorplan dpc_top_gds check-vt check-xstate check-xstate-gates equiv equiv-booth check-scan check-idle-power \
  eco1-layout eco1-route-check eco1-equiv \
  vt-tile-layout vt-tile-views vt-top-layout vt-route-check vt-equiv \
  eco2-layout eco2-route-check eco2-equiv

# SIGN-OFF LANE
# The top, then ECO 2 on its patched sources, which hold ECO 1's.
ci-signoff-top: $(BUILD)/dpc_top_eco2/src/patched.done
	signoff run signoff/dpc_top.toml --only $(CI_CHECKS) -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff/dpc_top.ci
	signoff run signoff/dpc_top_eco2.toml --only $(CI_CHECKS) -j $(CI_SIGNOFF_CORES) --out $(BUILD)/signoff/dpc_top_eco2.ci

# SIDE LANE
# The early runs wait behind the tile's sign-off checks, by which time the
# layout lane has placed both levels.
ci-side-lane: rtl-lint ci-signoff-tile ci-signoff-vt dpc_tile_early dpc_top_early

ci-signoff-tile:
	signoff run signoff/dpc_tile.toml --only $(CI_CHECKS) -j $(CI_SIDE_CORES) --out $(BUILD)/signoff/dpc_tile.ci

# The swapped tile shares its design description, RTL and bench with
# dpc_tile, so bench, coverage and mutants would only repeat that run. The
# earlier releases' tops, ECO 1's and the swapped one, have benches that ECO
# 2's holds whole, with its new cases added. Lock and design are each
# configuration's own: it is held to the locked limits of its level and read
# whole. In a clone without the locked files lock has nothing to judge, and a
# run of it alone fails.
ci-signoff-vt: $(BUILD)/dpc_top_eco1/src/patched.done
	signoff run signoff/dpc_tile_vt.toml --only lock,design -j $(CI_SIDE_CORES) --out $(BUILD)/signoff/dpc_tile_vt.ci
	signoff run signoff/dpc_top_eco1.toml --only lock,design -j $(CI_SIDE_CORES) --out $(BUILD)/signoff/dpc_top_eco1.ci
	signoff run signoff/dpc_top_vt.toml --only lock,design -j $(CI_SIDE_CORES) --out $(BUILD)/signoff/dpc_top_vt.ci

clean-synth:
	rm -rf $(BUILD)/dpc_tile/synth $(BUILD)/dpc_top/synth $(STAMPS)/synth_*

FORCE:

# PHYSICAL FLOW AND MODEL CHECKS
-include flow/flow.mk
-include tools/equiv.mk
-include model/model.mk
# The SLVT share is counted on the routed netlists, after the flow's threshold swaps.
VT_NETLISTS = dpc_tile=$(BUILD)/dpc_tile/layout/dpc_tile.v dpc_top=$(BUILD)/dpc_top/layout/dpc_top.v
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/flat.mk
# ECO 1: its stage, and the own checks and hand-off views on its top.
-include eco/eco.mk
-include eco/checks.mk
-include tools/eco_equiv.mk
# Releases 1.4 and 1.4.1: the threshold swap on the routed tile and top, and the own
# checks on its layouts.
-include flow/vt.mk
-include scripts/guard.mk
-include scripts/leakage.mk
# Release 1.5: ECO 2 on release 1.4.1's top.
-include eco/eco2.mk
-include scripts/vt_checks.mk
-include tools/vt_equiv.mk
-include scripts/handoff.mk
-include scripts/release.mk
-include scripts/drc_draws.mk
# Link, APB and reset timing that the documents state, measured in RTL simulation.
-include scripts/timing.mk
