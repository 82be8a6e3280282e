# ECO 1 OWN CHECKS
# The release's own checks, run again with the ECO's top and scratch folders
# of their own. The tile keeps the layout and views of the release.
ECO1_DESIGN ?= eco/dpc_top_eco1.json
ECO1_SRC ?= $(BUILD)/dpc_top_eco1/src
ECO1_SYNTH ?= $(BUILD)/dpc_top_eco1/synth
# A stand-in layout for the checks goes in ECO1_CHECK_LAYOUT, never in
# ECO1_LAYOUT, because that also names the folder that the ECO stage writes.
ECO1_CHECK_LAYOUT ?= $(BUILD)/dpc_top_eco1/layout
ECO1_TILE_LAYOUT ?= $(BUILD)/dpc_tile/layout
ECO1_CHECKS ?= $(BUILD)/checks/eco1
ECO1_SCAN_OUT ?= $(BUILD)/scan/eco1
ECO1_FLAT_DIR ?= $(BUILD)/flat/eco1

ECO1_PATCHED = $(ECO1_SRC)/patched.done
ECO1_DESIGN_FILES := $(call json_list,$(ECO1_DESIGN),["files"])
ECO1_MODELS = $(patsubst tb/%,$(ECO1_SRC)/tb/%,$(CELL_MODELS))
ECO1_TOP_ODB = $(ECO1_CHECK_LAYOUT)/11_final.odb
ECO1_TOP_NETLIST = $(ECO1_CHECK_LAYOUT)/dpc_top.v
ECO1_TOP_SPEF = $(ECO1_CHECK_LAYOUT)/dpc_top.spef
ECO1_TOP_GDS = $(ECO1_CHECK_LAYOUT)/dpc_top.gds
ECO1_TOP_CHAINS = $(ECO1_CHECK_LAYOUT)/reports/scan_chains.txt
ECO1_TILE_NETLIST = $(ECO1_TILE_LAYOUT)/dpc_tile.v
ECO1_TILE_SPEF = $(ECO1_TILE_LAYOUT)/dpc_tile.spef
ECO1_TILE_CHAINS = $(ECO1_TILE_LAYOUT)/reports/scan_chains.txt
ECO1_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: eco1-checks eco1-check-floorplan eco1-check-scan eco1-check-scan-top eco1-check-scan-top-idle \
  eco1-check-scan-top-swath eco1-check-xstate eco1-check-xstate-gates eco1-check-vt \
  eco1-check-idle-power eco1-flat-timing eco1-check-clock-tree eco1-handoff handoff-v1.2
.NOTPARALLEL: eco1-checks eco1-check-scan

eco1-checks: eco1-check-floorplan eco1-check-scan eco1-check-xstate eco1-check-xstate-gates \
  eco1-check-vt eco1-check-idle-power eco1-flat-timing eco1-check-clock-tree eco1-equiv eco1-handoff

# FLOORPLAN
# The check reads the placed database of the level's folder, and the ECO
# writes only its final one. A folder of its own gives that database the
# placed name.
ECO1_FLOORPLAN = $(ECO1_CHECKS)/floorplan

eco1-check-floorplan: $(ECO1_TOP_ODB)
	@rm -rf $(ECO1_FLOORPLAN) && mkdir -p $(ECO1_FLOORPLAN)
	ln -s $(abspath $(ECO1_TOP_ODB)) $(ECO1_FLOORPLAN)/7_place.odb
	env $(dpc_top_ENV) RESULTS_DIR=$(ECO1_FLOORPLAN) \
	  $(PNR) -log $(ECO1_FLOORPLAN)/check_floorplan.log scripts/check_floorplan.tcl

# SCAN SHIFT
# The top's chains and the tiles' through it. The tile's own run is that of
# the release.
ECO1_SCAN = SCAN_TOP_NETLIST=$(ECO1_TOP_NETLIST) SCAN_TOP_REPORT=$(ECO1_TOP_CHAINS) \
  SCAN_TILE_NETLIST=$(ECO1_TILE_NETLIST) SCAN_TILE_REPORT=$(ECO1_TILE_CHAINS) SCAN_OUT=$(ECO1_SCAN_OUT)
ECO1_SCAN_INPUTS = $(ECO1_TOP_NETLIST) $(ECO1_TOP_CHAINS) $(ECO1_TILE_NETLIST) $(ECO1_TILE_CHAINS)

eco1-check-scan: eco1-check-scan-top eco1-check-scan-top-idle eco1-check-scan-top-swath

eco1-check-scan-top: $(ECO1_SCAN_INPUTS)
	$(ECO1_MAKE) check-scan-top $(ECO1_SCAN)

eco1-check-scan-top-idle: $(ECO1_SCAN_INPUTS)
	$(ECO1_MAKE) check-scan-top-idle $(ECO1_SCAN)

eco1-check-scan-top-swath: $(ECO1_SCAN_INPUTS)
	$(ECO1_MAKE) check-scan-top-swath $(ECO1_SCAN)

# FOUR-STATE RESET
eco1-check-xstate: $(ECO1_PATCHED) $(ECO1_DESIGN)
	$(ECO1_MAKE) check-xstate XCHECK_DESIGN=$(ECO1_DESIGN) XCHECK_MODELS='$(ECO1_MODELS)' \
	  CHECKS_DIR=$(ECO1_CHECKS)

# The routed netlists hold fill, tap and decap cells, so the run takes the
# kit's empty modules as well, as the scan shift does.
eco1-check-xstate-gates: $(ECO1_TOP_NETLIST) $(ECO1_TILE_NETLIST)
	$(ECO1_MAKE) check-xstate-gates XCHECK_NETLISTS='$(ECO1_TOP_NETLIST) $(ECO1_TILE_NETLIST)' \
	  KIT_MODELS='$(SCAN_KIT_MODELS)' CHECKS_DIR=$(ECO1_CHECKS)

# SLVT SHARE
eco1-check-vt: $(ECO1_TOP_NETLIST) $(ECO1_TILE_NETLIST)
	$(ECO1_MAKE) check-vt VT_NETLISTS='dpc_tile=$(ECO1_TILE_NETLIST) dpc_top=$(ECO1_TOP_NETLIST)'

# IDLE POWER
# Activity of the patched RTL's bench.
eco1-check-idle-power: $(ECO1_PATCHED) $(ECO1_DESIGN) $(ECO1_TOP_NETLIST) $(ECO1_TOP_SPEF) \
  $(ECO1_TILE_NETLIST) $(ECO1_TILE_SPEF)
	$(ECO1_MAKE) check-idle-power POWER_DESIGN=$(ECO1_DESIGN) POWER_MODELS='$(ECO1_MODELS)' \
	  POWER_TOP_NETLIST=$(ECO1_TOP_NETLIST) POWER_TOP_SPEF=$(ECO1_TOP_SPEF) \
	  POWER_TILE_NETLIST=$(ECO1_TILE_NETLIST) POWER_TILE_SPEF=$(ECO1_TILE_SPEF) \
	  POWER_DIR=$(ECO1_CHECKS)/idle_power

# FLAT TIMING AND CLOCK
ECO1_FLAT = FLAT_DIR=$(ECO1_FLAT_DIR) FLAT_TOP_NETLIST=$(ECO1_TOP_NETLIST) FLAT_TOP_SPEF=$(ECO1_TOP_SPEF) \
  FLAT_TILE_NETLIST=$(ECO1_TILE_NETLIST) FLAT_TILE_SPEF=$(ECO1_TILE_SPEF)
ECO1_FLAT_INPUTS = $(ECO1_TOP_NETLIST) $(ECO1_TOP_SPEF) $(ECO1_TILE_NETLIST) $(ECO1_TILE_SPEF)

eco1-flat-timing: $(ECO1_FLAT_INPUTS)
	$(ECO1_MAKE) flat-timing $(ECO1_FLAT)

eco1-check-clock-tree: $(ECO1_FLAT_INPUTS)
	$(ECO1_MAKE) check-clock-tree $(ECO1_FLAT)

# HAND-OFF VIEWS
# Release 1.3's views, the release tile with the ECO's top, in a folder of
# their own. make handoff writes those of the latest release.
HANDOFF_V1_2 ?= $(BUILD)/handoff_v1.2
HANDOFF_V1_3 ?= $(BUILD)/handoff_v1.3

eco1-handoff: $(ECO1_TOP_ODB) $(ECO1_TOP_GDS)
	$(ECO1_MAKE) handoff HANDOFF=$(HANDOFF_V1_3) HANDOFF_TILE_ODB=$(ECO1_TILE_LAYOUT)/11_final.odb \
	  HANDOFF_TILE_GDS=$(ECO1_TILE_LAYOUT)/dpc_tile.gds HANDOFF_TILE_VIEWS=$(TILE_VIEWS) \
	  HANDOFF_TOP_ODB=$(ECO1_TOP_ODB) HANDOFF_TOP_GDS=$(ECO1_TOP_GDS)

# Release 1.2's views, from the release's routed tile and top.
handoff-v1.2:
	$(ECO1_MAKE) handoff HANDOFF=$(HANDOFF_V1_2) HANDOFF_TILE_ODB=$(dpc_tile_DIR)/11_final.odb \
	  HANDOFF_TILE_GDS=$(dpc_tile_GDS) HANDOFF_TILE_VIEWS=$(TILE_VIEWS) \
	  HANDOFF_TOP_ODB=$(dpc_top_DIR)/11_final.odb HANDOFF_TOP_GDS=$(dpc_top_GDS)
