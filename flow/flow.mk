# LAYOUT THROUGH PLACEMENT
FLOW_DIR     ?= flow
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR          ?= openroad -exit -no_init
IMAGE_EXE    ?= openroad
BUILD        ?= build
PLACE_CORES  ?= 8

TILE_VIEWS := $(BUILD)/dpc_tile/views

dpc_tile_NETLIST     ?= $(BUILD)/dpc_tile/synth/dpc_tile.v
dpc_tile_SDC         ?= constraints/dpc_tile.func.sdc
dpc_tile_BLOCK_LEFS  :=
dpc_tile_BLOCK_LIBS  :=
dpc_tile_PLACE_START := 4_slices

dpc_top_NETLIST      ?= $(BUILD)/dpc_top/synth/dpc_top.v
dpc_top_SDC          ?= constraints/dpc_top.func.sdc
dpc_top_BLOCK_LEFS   := $(TILE_VIEWS)/dpc_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
dpc_top_BLOCK_LIBS   := $(TILE_VIEWS)/dpc_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
dpc_top_PLACE_START  := 3_grid
dpc_top_EARLY_VIEWS  := $(TILE_VIEWS)/dpc_tile_typical.lib $(TILE_VIEWS)/dpc_tile_fast.lib

define place_level
$(1)_DIR := $(BUILD)/$(1)/layout
$(1)_ENV = DESIGN_NAME=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$$($(1)_DIR) REPORTS_DIR=$$($(1)_DIR)/reports \
  NETLIST=$$($(1)_NETLIST) SDC_FILE=$$($(1)_SDC) \
  BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" \
  PLACE_START=$$($(1)_PLACE_START) NUM_CORES=$(PLACE_CORES) VIEWS_DIR=$(TILE_VIEWS)
$(1)_RUN = mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/logs && \
  env $$($(1)_ENV) $(PNR) -log $$($(1)_DIR)/logs/$$(basename $$(notdir $$@)).log
$(1)_SETTINGS := $(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(1).cfg.tcl $$($(1)_SDC)

$$($(1)_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/$(1).pins.tcl \
    $(wildcard $(FLOW_DIR)/$(1).macros.tcl) $$($(1)_NETLIST) $$($(1)_BLOCK_LEFS) \
    $$($(1)_BLOCK_LIBS) $$($(1)_SETTINGS)
	$$($(1)_RUN) $$<

$$($(1)_DIR)/2_scan.odb: $(FLOW_DIR)/scan_swap.tcl $$($(1)_DIR)/1_floorplan.odb $$($(1)_SETTINGS)
	$$($(1)_RUN) $$<

$$($(1)_DIR)/3_grid.odb: $(FLOW_DIR)/grid.tcl $(FLOW_DIR)/$(1).grid.tcl $$($(1)_DIR)/2_scan.odb \
    $$($(1)_SETTINGS)
	$$($(1)_RUN) $$<

$$($(1)_DIR)/4_slices.odb: $(FLOW_DIR)/$(1).slices.tcl $$($(1)_DIR)/3_grid.odb $$($(1)_SETTINGS)
	$$($(1)_RUN) $$<

$$($(1)_DIR)/5_global.odb: $(FLOW_DIR)/global_place.tcl $$($(1)_DIR)/$$($(1)_PLACE_START).odb \
    $$($(1)_SETTINGS)
	$$($(1)_RUN) $$<

$$($(1)_DIR)/6_stitch.odb: $(FLOW_DIR)/scan_stitch.tcl $$($(1)_DIR)/5_global.odb $$($(1)_SETTINGS)
	$$($(1)_RUN) $$<

$$($(1)_DIR)/7_place.odb: $(FLOW_DIR)/detail_place.tcl $$($(1)_DIR)/6_stitch.odb $$($(1)_SETTINGS)
	$$($(1)_RUN) $$<

$(1)_place: $$($(1)_DIR)/7_place.odb

$(1)_check_floorplan: $$($(1)_DIR)/7_place.odb
	$$($(1)_RUN) scripts/check_floorplan.tcl

$(1)_early: $$($(1)_DIR)/7_place.odb $$($(1)_EARLY_VIEWS)
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/placed.def --out $(BUILD)/signoff/$(1).placed

doc/img/$(1).png: $$($(1)_DIR)/7_place.odb $(FLOW_DIR)/image.tcl
	mkdir -p doc/img
	env $$($(1)_ENV) IMAGE=$$@ QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit -no_init $(FLOW_DIR)/image.tcl
	convert $$@ -colors 16 PNG8:$$@

.PHONY: $(1)_place $(1)_check_floorplan $(1)_early
endef

$(foreach level,dpc_tile dpc_top,$(eval $(call place_level,$(level))))

# TILE VIEWS AND SLICES
$(TILE_VIEWS)/dpc_tile.lef $(TILE_VIEWS)/dpc_tile_slow.lib &: $(FLOW_DIR)/abstract.tcl \
    $(dpc_tile_DIR)/7_place.odb $(dpc_tile_SETTINGS)
	mkdir -p $(TILE_VIEWS)
	$(dpc_tile_RUN) $<

$(TILE_VIEWS)/dpc_tile_typical.lib: $(FLOW_DIR)/abstract.tcl $(TILE_VIEWS)/dpc_tile_slow.lib
	env $(dpc_tile_ENV) LIB_CORNER=TT $(PNR) -log $(dpc_tile_DIR)/logs/views_typical.log $<

$(TILE_VIEWS)/dpc_tile_fast.lib: $(FLOW_DIR)/abstract.tcl $(TILE_VIEWS)/dpc_tile_slow.lib
	env $(dpc_tile_ENV) LIB_CORNER=FF $(PNR) -log $(dpc_tile_DIR)/logs/views_fast.log $<

dpc_tile_check_slices: $(dpc_tile_DIR)/7_place.odb
	$(dpc_tile_RUN) scripts/check_slices.tcl

place: dpc_tile_place dpc_top_place
check_floorplan: dpc_tile_check_floorplan dpc_tile_check_slices dpc_top_check_floorplan
images: doc/img/dpc_tile.png doc/img/dpc_top.png

.PHONY: place check_floorplan images dpc_tile_check_slices
