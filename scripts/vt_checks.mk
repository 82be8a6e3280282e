# RELEASE 1.4.1 OWN CHECKS
# The release's own checks, run again on the layouts of the threshold swap
# with scratch folders of their own. The function is that of ECO 1, so the
# RTL runs take the patched sources.
VT_TILE_LAYOUT ?= $(BUILD)/dpc_tile_vt/layout
VT_TILE_VIEWS ?= $(BUILD)/dpc_tile_vt/views
VT_TOP_LAYOUT ?= $(BUILD)/dpc_top_vt/layout
VT_CHECKS_DIR ?= $(BUILD)/checks/vt
VT_SCAN_OUT ?= $(BUILD)/scan/vt
VT_FLAT_DIR ?= $(BUILD)/flat/vt
VT_SLICES_PLAN ?= $(dpc_tile_DIR)/slices.txt

# A stand-in layout for the checks goes in the VT_CHECK_ folders, never in
# VT_TILE_LAYOUT, VT_TILE_VIEWS or VT_TOP_LAYOUT, because those also name the
# folders that the swap empties and writes.
VT_CHECK_TILE_LAYOUT ?= $(VT_TILE_LAYOUT)
VT_CHECK_TILE_VIEWS ?= $(VT_TILE_VIEWS)
VT_CHECK_TOP_LAYOUT ?= $(VT_TOP_LAYOUT)

# The RTL runs take the sources of the top's function, ECO 1's unless a
# later ECO names its own.
VT_CHECK_DESIGN ?= $(ECO1_DESIGN)
VT_CHECK_SRC ?= $(ECO1_SRC)
VT_CHECK_PATCHED = $(VT_CHECK_SRC)/patched.done
VT_CHECK_MODELS = $(patsubst tb/%,$(VT_CHECK_SRC)/tb/%,$(CELL_MODELS))

VT_CHECK_TILE_ODB = $(VT_CHECK_TILE_LAYOUT)/11_final.odb
VT_CHECK_TILE_NETLIST = $(VT_CHECK_TILE_LAYOUT)/dpc_tile.v
VT_CHECK_TILE_SPEF = $(VT_CHECK_TILE_LAYOUT)/dpc_tile.spef
VT_CHECK_TILE_GDS = $(VT_CHECK_TILE_LAYOUT)/dpc_tile.gds
VT_CHECK_TILE_CHAINS = $(VT_CHECK_TILE_LAYOUT)/reports/scan_chains.txt
VT_CHECK_TOP_ODB = $(VT_CHECK_TOP_LAYOUT)/11_final.odb
VT_CHECK_TOP_NETLIST = $(VT_CHECK_TOP_LAYOUT)/dpc_top.v
VT_CHECK_TOP_SPEF = $(VT_CHECK_TOP_LAYOUT)/dpc_top.spef
VT_CHECK_TOP_GDS = $(VT_CHECK_TOP_LAYOUT)/dpc_top.gds
VT_CHECK_TOP_CHAINS = $(VT_CHECK_TOP_LAYOUT)/reports/scan_chains.txt
VT_CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: vt-checks vt-check-floorplan vt-check-slices vt-check-scan vt-check-scan-tile vt-check-scan-top \
  vt-check-scan-top-idle vt-check-scan-top-swath vt-check-xstate vt-check-xstate-gates vt-check-vt \
  vt-check-idle-power vt-flat-timing vt-check-clock-tree vt-handoff handoff-v1.3
.NOTPARALLEL: vt-checks vt-check-scan

# The Booth proof reads no layout, so equiv-booth serves this release as it is.
vt-checks: vt-check-floorplan vt-check-slices vt-check-scan vt-check-xstate vt-check-xstate-gates \
  vt-check-vt vt-check-idle-power vt-flat-timing vt-check-clock-tree vt-equiv equiv-booth vt-handoff

# FLOORPLAN AND SLICES
# Both checks read the placed database of their folder. The swap leaves every
# cell where it was, so each level's final database stands in for it, linked
# into a folder of its own. The slice plan is the release tile's.
VT_FLOORPLAN = $(VT_CHECKS_DIR)/floorplan
VT_SLICES = $(VT_CHECKS_DIR)/slices

vt-check-floorplan: $(VT_CHECK_TILE_ODB) $(VT_CHECK_TOP_ODB)
	@rm -rf $(VT_FLOORPLAN) && mkdir -p $(VT_FLOORPLAN)/dpc_tile $(VT_FLOORPLAN)/dpc_top
	ln -s $(abspath $(VT_CHECK_TILE_ODB)) $(VT_FLOORPLAN)/dpc_tile/7_place.odb
	ln -s $(abspath $(VT_CHECK_TOP_ODB)) $(VT_FLOORPLAN)/dpc_top/7_place.odb
	@failed=0; \
	env $(dpc_tile_ENV) RESULTS_DIR=$(VT_FLOORPLAN)/dpc_tile REPORTS_DIR=$(VT_FLOORPLAN)/dpc_tile \
	  $(PNR) -log $(VT_FLOORPLAN)/dpc_tile/check_floorplan.log scripts/check_floorplan.tcl || failed=1; \
	env $(dpc_top_ENV) RESULTS_DIR=$(VT_FLOORPLAN)/dpc_top REPORTS_DIR=$(VT_FLOORPLAN)/dpc_top \
	  $(PNR) -log $(VT_FLOORPLAN)/dpc_top/check_floorplan.log scripts/check_floorplan.tcl || failed=1; \
	exit $$failed

vt-check-slices: $(VT_CHECK_TILE_ODB) $(VT_SLICES_PLAN)
	@rm -rf $(VT_SLICES) && mkdir -p $(VT_SLICES)
	ln -s $(abspath $(VT_CHECK_TILE_ODB)) $(VT_SLICES)/7_place.odb
	ln -s $(abspath $(VT_SLICES_PLAN)) $(VT_SLICES)/slices.txt
	env $(dpc_tile_ENV) RESULTS_DIR=$(VT_SLICES) REPORTS_DIR=$(VT_SLICES) \
	  $(PNR) -log $(VT_SLICES)/check_slices.log scripts/check_slices.tcl

# SCAN SHIFT
# Every chain of the tile alone, then the top's chains and the tiles' through
# it, also after idle and after a swath.
VT_SCAN = SCAN_TOP_NETLIST=$(VT_CHECK_TOP_NETLIST) SCAN_TOP_REPORT=$(VT_CHECK_TOP_CHAINS) \
  SCAN_TILE_NETLIST=$(VT_CHECK_TILE_NETLIST) SCAN_TILE_REPORT=$(VT_CHECK_TILE_CHAINS) SCAN_OUT=$(VT_SCAN_OUT)
VT_SCAN_TILE_INPUTS = $(VT_CHECK_TILE_NETLIST) $(VT_CHECK_TILE_CHAINS)
VT_SCAN_INPUTS = $(VT_CHECK_TOP_NETLIST) $(VT_CHECK_TOP_CHAINS) $(VT_SCAN_TILE_INPUTS)

vt-check-scan: vt-check-scan-tile vt-check-scan-top vt-check-scan-top-idle vt-check-scan-top-swath

vt-check-scan-tile: $(VT_SCAN_TILE_INPUTS)
	$(VT_CHECK_MAKE) check-scan-tile $(VT_SCAN)

vt-check-scan-top: $(VT_SCAN_INPUTS)
	$(VT_CHECK_MAKE) check-scan-top $(VT_SCAN)

vt-check-scan-top-idle: $(VT_SCAN_INPUTS)
	$(VT_CHECK_MAKE) check-scan-top-idle $(VT_SCAN)

vt-check-scan-top-swath: $(VT_SCAN_INPUTS)
	$(VT_CHECK_MAKE) check-scan-top-swath $(VT_SCAN)

# FOUR-STATE RESET
vt-check-xstate: $(VT_CHECK_PATCHED) $(VT_CHECK_DESIGN)
	$(VT_CHECK_MAKE) check-xstate XCHECK_DESIGN=$(VT_CHECK_DESIGN) XCHECK_MODELS='$(VT_CHECK_MODELS)' \
	  CHECKS_DIR=$(VT_CHECKS_DIR)

vt-check-xstate-gates: $(VT_CHECK_TOP_NETLIST) $(VT_CHECK_TILE_NETLIST)
	$(VT_CHECK_MAKE) check-xstate-gates XCHECK_NETLISTS='$(VT_CHECK_TOP_NETLIST) $(VT_CHECK_TILE_NETLIST)' \
	  KIT_MODELS='$(SCAN_KIT_MODELS)' CHECKS_DIR=$(VT_CHECKS_DIR)

# SLVT SHARE
vt-check-vt: $(VT_CHECK_TOP_NETLIST) $(VT_CHECK_TILE_NETLIST)
	$(VT_CHECK_MAKE) check-vt VT_NETLISTS='dpc_tile=$(VT_CHECK_TILE_NETLIST) dpc_top=$(VT_CHECK_TOP_NETLIST)'

# IDLE POWER
vt-check-idle-power: $(VT_CHECK_PATCHED) $(VT_CHECK_DESIGN) $(VT_CHECK_TOP_NETLIST) $(VT_CHECK_TOP_SPEF) \
  $(VT_CHECK_TILE_NETLIST) $(VT_CHECK_TILE_SPEF)
	$(VT_CHECK_MAKE) check-idle-power POWER_DESIGN=$(VT_CHECK_DESIGN) POWER_MODELS='$(VT_CHECK_MODELS)' \
	  POWER_TOP_NETLIST=$(VT_CHECK_TOP_NETLIST) POWER_TOP_SPEF=$(VT_CHECK_TOP_SPEF) \
	  POWER_TILE_NETLIST=$(VT_CHECK_TILE_NETLIST) POWER_TILE_SPEF=$(VT_CHECK_TILE_SPEF) \
	  POWER_DIR=$(VT_CHECKS_DIR)/idle_power

# FLAT TIMING AND CLOCK
VT_FLAT = FLAT_DIR=$(VT_FLAT_DIR) FLAT_TOP_NETLIST=$(VT_CHECK_TOP_NETLIST) FLAT_TOP_SPEF=$(VT_CHECK_TOP_SPEF) \
  FLAT_TILE_NETLIST=$(VT_CHECK_TILE_NETLIST) FLAT_TILE_SPEF=$(VT_CHECK_TILE_SPEF)
VT_FLAT_INPUTS = $(VT_CHECK_TOP_NETLIST) $(VT_CHECK_TOP_SPEF) $(VT_CHECK_TILE_NETLIST) $(VT_CHECK_TILE_SPEF)

vt-flat-timing: $(VT_FLAT_INPUTS)
	$(VT_CHECK_MAKE) flat-timing $(VT_FLAT)

vt-check-clock-tree: $(VT_FLAT_INPUTS)
	$(VT_CHECK_MAKE) check-clock-tree $(VT_FLAT)

# HAND-OFF VIEWS
# Release 1.4.1 is the product, so make handoff takes both levels from the swap.
# These defaults must be read before scripts/handoff.mk, whose own would
# otherwise keep release 1.2's databases without a word.
ifneq ($(filter scripts/handoff.mk,$(MAKEFILE_LIST)),)
ifneq ($(filter handoff handoff-check handoff-views,$(MAKECMDGOALS)),)
$(error scripts/vt_checks.mk is read after scripts/handoff.mk, so make handoff would write release 1.2's views)
endif
endif

HANDOFF_TILE_ODB ?= $(VT_TILE_LAYOUT)/11_final.odb
HANDOFF_TILE_GDS ?= $(VT_TILE_LAYOUT)/dpc_tile.gds
HANDOFF_TILE_VIEWS ?= $(VT_TILE_VIEWS)
HANDOFF_TOP_ODB ?= $(VT_TOP_LAYOUT)/11_final.odb
HANDOFF_TOP_GDS ?= $(VT_TOP_LAYOUT)/dpc_top.gds

VT_HANDOFF_INPUTS = $(VT_CHECK_TILE_ODB) $(VT_CHECK_TILE_GDS) $(VT_CHECK_TILE_VIEWS)/dpc_tile.lef \
  $(VT_CHECK_TOP_ODB) $(VT_CHECK_TOP_GDS)

vt-handoff: $(VT_HANDOFF_INPUTS)
	$(VT_CHECK_MAKE) handoff HANDOFF_TILE_ODB=$(VT_CHECK_TILE_ODB) HANDOFF_TILE_GDS=$(VT_CHECK_TILE_GDS) \
	  HANDOFF_TILE_VIEWS=$(VT_CHECK_TILE_VIEWS) HANDOFF_TOP_ODB=$(VT_CHECK_TOP_ODB) HANDOFF_TOP_GDS=$(VT_CHECK_TOP_GDS)

# Release 1.3's views
handoff-v1.3: eco1-handoff
