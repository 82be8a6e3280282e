# LAYOUT
FLOW_DIR     ?= flow
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR          ?= openroad -exit -no_init
IMAGE_EXE    ?= openroad
BUILD        ?= build
PLACE_CORES  ?= 8
EARLY_CORES  ?= 4
PYTHON_EXE   ?= python3
KLAYOUT      ?= klayout
CELL_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

TILE_VIEWS := $(BUILD)/dpc_tile/views

dpc_tile_NETLIST     ?= $(BUILD)/dpc_tile/synth/dpc_tile.v
dpc_tile_SDC         ?= constraints/dpc_tile.func.sdc
dpc_tile_BLOCK_LEFS  :=
dpc_tile_BLOCK_LIBS  :=
dpc_tile_BLOCK_FAST_LIBS :=
dpc_tile_BLOCK_GDS   :=
dpc_tile_PLACE_START := 4_slices

dpc_top_NETLIST      ?= $(BUILD)/dpc_top/synth/dpc_top.v
dpc_top_SDC          ?= constraints/dpc_top.func.sdc
dpc_top_BLOCK_LEFS   := $(TILE_VIEWS)/dpc_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
dpc_top_BLOCK_LIBS   := $(TILE_VIEWS)/dpc_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
dpc_top_BLOCK_FAST_LIBS := $(TILE_VIEWS)/dpc_tile_fast.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
dpc_top_BLOCK_GDS    := $(BUILD)/dpc_tile/layout/dpc_tile.gds
dpc_top_PLACE_START  := 3_grid
dpc_top_EARLY_VIEWS  := $(TILE_VIEWS)/dpc_tile_typical.lib $(TILE_VIEWS)/dpc_tile_fast.lib

define place_level
$(1)_DIR := $(BUILD)/$(1)/layout
$(1)_ENV = DESIGN_NAME=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$$($(1)_DIR) REPORTS_DIR=$$($(1)_DIR)/reports \
  NETLIST=$$($(1)_NETLIST) SDC_FILE=$$($(1)_SDC) \
  BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$$($(1)_BLOCK_LIBS)" \
  BLOCK_FAST_LIBS="$$($(1)_BLOCK_FAST_LIBS)" \
  PLACE_START=$$($(1)_PLACE_START) NUM_CORES=$(PLACE_CORES) VIEWS_DIR=$(TILE_VIEWS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS)
$(1)_RUN = mkdir -p $$($(1)_DIR)/reports $$($(1)_DIR)/logs && \
  env $$($(1)_ENV) $(PNR) -log $$($(1)_DIR)/logs/$$(basename $$(notdir $$@)).log
$(1)_SETTINGS := $(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(1).cfg.tcl $$($(1)_SDC)

# Each stage reruns when the checksums of its scripts, settings and input
# checkpoint change. The stamp waits for the checkpoint, so a stage that has
# just rerun is summed afresh.
$$(eval $$(call content_stamp,$(1)_1_floorplan,$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/$(1).pins.tcl \
  $(wildcard $(FLOW_DIR)/$(1).macros.tcl) $$($(1)_NETLIST) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS) \
  $$($(1)_SETTINGS),$(PNR)))
$$(eval $$(call content_stamp,$(1)_2_scan,$(FLOW_DIR)/scan_swap.tcl $$($(1)_DIR)/1_floorplan.odb $$($(1)_SETTINGS),$(PNR)))
$$(eval $$(call content_stamp,$(1)_3_grid,$(FLOW_DIR)/grid.tcl $(FLOW_DIR)/$(1).grid.tcl $$($(1)_DIR)/2_scan.odb \
  $$($(1)_SETTINGS),$(PNR)))
$$(eval $$(call content_stamp,$(1)_4_slices,$(wildcard $(FLOW_DIR)/$(1).slices.tcl) $$($(1)_DIR)/3_grid.odb \
  $$($(1)_SETTINGS),$(PNR)))
$$(eval $$(call content_stamp,$(1)_5_global,$(FLOW_DIR)/global_place.tcl $$($(1)_DIR)/$$($(1)_PLACE_START).odb \
  $$($(1)_SETTINGS),$(PNR)))
$$(eval $$(call content_stamp,$(1)_6_stitch,$(FLOW_DIR)/scan_stitch.tcl $$($(1)_DIR)/5_global.odb $$($(1)_SETTINGS),$(PNR)))
$$(eval $$(call content_stamp,$(1)_7_place,$(FLOW_DIR)/detail_place.tcl $$($(1)_DIR)/6_stitch.odb $$($(1)_SETTINGS),$(PNR)))
$$(eval $$(call content_stamp,$(1)_8_cts,$(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/bank_clock.tcl $$($(1)_DIR)/7_place.odb \
  $$($(1)_BLOCK_FAST_LIBS) $$($(1)_SETTINGS),$(PNR)))
$$(eval $$(call content_stamp,$(1)_9_groute,$(FLOW_DIR)/global_route.tcl $$($(1)_DIR)/8_cts.odb \
  $$($(1)_BLOCK_FAST_LIBS) $$($(1)_SETTINGS),$(PNR)))
$$(eval $$(call content_stamp,$(1)_10_route,$(FLOW_DIR)/detail_route.tcl $$($(1)_DIR)/9_groute.odb \
  $$($(1)_BLOCK_FAST_LIBS) $$($(1)_SETTINGS),$(PNR)))
$$(eval $$(call content_stamp,$(1)_10_eco,$(FLOW_DIR)/route_eco.tcl $(FLOW_DIR)/bank_clock.tcl $(LAYOUT_HOOKS) $$($(1)_DIR)/10_route.odb \
  $$($(1)_BLOCK_FAST_LIBS) $$($(1)_SETTINGS),$(PNR)))
$$(eval $$(call content_stamp,$(1)_11_final,$(FLOW_DIR)/final.tcl $$($(1)_DIR)/10_eco.odb \
  $$($(1)_BLOCK_FAST_LIBS) $$($(1)_SETTINGS),$(PNR)))

$(STAMPS)/$(1)_1_floorplan.md5: $$($(1)_NETLIST) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS)
$(STAMPS)/$(1)_2_scan.md5: $$($(1)_DIR)/1_floorplan.odb
$(STAMPS)/$(1)_3_grid.md5: $$($(1)_DIR)/2_scan.odb
$(STAMPS)/$(1)_4_slices.md5: $$($(1)_DIR)/3_grid.odb
$(STAMPS)/$(1)_5_global.md5: $$($(1)_DIR)/$$($(1)_PLACE_START).odb
$(STAMPS)/$(1)_6_stitch.md5: $$($(1)_DIR)/5_global.odb
$(STAMPS)/$(1)_7_place.md5: $$($(1)_DIR)/6_stitch.odb
$(STAMPS)/$(1)_8_cts.md5: $$($(1)_DIR)/7_place.odb $$($(1)_BLOCK_FAST_LIBS)
$(STAMPS)/$(1)_9_groute.md5: $$($(1)_DIR)/8_cts.odb $$($(1)_BLOCK_FAST_LIBS)
$(STAMPS)/$(1)_10_route.md5: $$($(1)_DIR)/9_groute.odb $$($(1)_BLOCK_FAST_LIBS)
$(STAMPS)/$(1)_10_eco.md5: $$($(1)_DIR)/10_route.odb $$($(1)_BLOCK_FAST_LIBS)
$(STAMPS)/$(1)_11_final.md5: $$($(1)_DIR)/10_eco.odb $$($(1)_BLOCK_FAST_LIBS)

$$($(1)_DIR)/1_floorplan.odb: $(STAMPS)/$(1)_1_floorplan.md5
	$$($(1)_RUN) $(FLOW_DIR)/floorplan.tcl

$$($(1)_DIR)/2_scan.odb: $(STAMPS)/$(1)_2_scan.md5
	$$($(1)_RUN) $(FLOW_DIR)/scan_swap.tcl

$$($(1)_DIR)/3_grid.odb: $(STAMPS)/$(1)_3_grid.md5
	$$($(1)_RUN) $(FLOW_DIR)/grid.tcl

$$($(1)_DIR)/4_slices.odb: $(STAMPS)/$(1)_4_slices.md5
	$$($(1)_RUN) $(FLOW_DIR)/$(1).slices.tcl

$$($(1)_DIR)/5_global.odb: $(STAMPS)/$(1)_5_global.md5
	$$($(1)_RUN) $(FLOW_DIR)/global_place.tcl

$$($(1)_DIR)/6_stitch.odb: $(STAMPS)/$(1)_6_stitch.md5
	$$($(1)_RUN) $(FLOW_DIR)/scan_stitch.tcl

$$($(1)_DIR)/7_place.odb: $(STAMPS)/$(1)_7_place.md5
	$$($(1)_RUN) $(FLOW_DIR)/detail_place.tcl

$$($(1)_DIR)/8_cts.odb: $(STAMPS)/$(1)_8_cts.md5
	$$($(1)_RUN) $(FLOW_DIR)/clock_tree.tcl

$$($(1)_DIR)/9_groute.odb: $(STAMPS)/$(1)_9_groute.md5
	$$($(1)_RUN) $(FLOW_DIR)/global_route.tcl

$$($(1)_DIR)/10_route.odb: $(STAMPS)/$(1)_10_route.md5
	$$($(1)_RUN) $(FLOW_DIR)/detail_route.tcl

$$($(1)_DIR)/10_eco.odb: $(STAMPS)/$(1)_10_eco.md5
	$$($(1)_RUN) $(FLOW_DIR)/route_eco.tcl

$$($(1)_DIR)/11_final.odb $$($(1)_DIR)/$(1).def $$($(1)_DIR)/$(1).v $$($(1)_DIR)/$(1).spef &: $(STAMPS)/$(1)_11_final.md5
	$$($(1)_RUN) $(FLOW_DIR)/final.tcl

# GDS
# KLayout merges the cells' layouts into the final DEF. The banks have no
# layout, so their empty cells are allowed.
$(1)_GDS := $$($(1)_DIR)/$(1).gds
$(1)_LYT := $$($(1)_DIR)/klayout.lyt

$$($(1)_LYT): $(PLATFORM_DIR)/KLayout/asap7.lyt $$($(1)_BLOCK_LEFS)
	mkdir -p $$($(1)_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $$($(1)_BLOCK_LEFS) \
	  --reference-dir $$(abspath $$($(1)_DIR))

$$($(1)_GDS): $$($(1)_DIR)/$(1).def $$($(1)_LYT) $$($(1)_BLOCK_GDS)
	GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$$< \
	  -rd in_files="$(CELL_GDS) $$($(1)_BLOCK_GDS)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$$($(1)_LYT) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $$($(1)_DIR)/logs/gds.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/gds.log; exit 1; }

$(1)_place: $$($(1)_DIR)/7_place.odb
$(1)_route: $$($(1)_DIR)/10_eco.odb
$(1)_final: $$($(1)_DIR)/11_final.odb
$(1)_gds: $$($(1)_GDS)

$(1)_check_floorplan: $$($(1)_DIR)/7_place.odb
	$$($(1)_RUN) scripts/check_floorplan.tcl

$(1)_early: $$($(1)_DIR)/7_place.odb $$($(1)_EARLY_VIEWS)
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/placed.def -j $(EARLY_CORES) --out $(BUILD)/signoff/$(1).placed

doc/img/$(1).png: $$($(1)_DIR)/7_place.odb $(FLOW_DIR)/image.tcl
	mkdir -p doc/img
	env $$($(1)_ENV) IMAGE=$$@ QT_QPA_PLATFORM=offscreen $(IMAGE_EXE) -exit -no_init $(FLOW_DIR)/image.tcl
	convert $$@ -colors 16 PNG8:$$@

.PHONY: $(1)_place $(1)_route $(1)_final $(1)_gds $(1)_check_floorplan $(1)_early
endef

$(foreach level,dpc_tile dpc_top,$(eval $(call place_level,$(level))))

# TILE VIEWS AND SLICES
# The views stand for the routed tile. Each corner is written in a session of
# its own.
$(eval $(call content_stamp,tile_views,$(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/view_sdc.tcl $(dpc_tile_DIR)/11_final.odb $(dpc_tile_SETTINGS),$(PNR)))
$(STAMPS)/tile_views.md5: $(dpc_tile_DIR)/11_final.odb

$(TILE_VIEWS)/dpc_tile.lef $(TILE_VIEWS)/dpc_tile_slow.lib &: $(STAMPS)/tile_views.md5
	mkdir -p $(TILE_VIEWS)
	$(dpc_tile_RUN) $(FLOW_DIR)/abstract.tcl

$(TILE_VIEWS)/dpc_tile_typical.lib: $(STAMPS)/tile_views.md5
	mkdir -p $(TILE_VIEWS)
	env $(dpc_tile_ENV) LIB_CORNER=TT $(PNR) -log $(dpc_tile_DIR)/logs/views_typical.log $(FLOW_DIR)/abstract.tcl

$(TILE_VIEWS)/dpc_tile_fast.lib: $(STAMPS)/tile_views.md5
	mkdir -p $(TILE_VIEWS)
	env $(dpc_tile_ENV) LIB_CORNER=FF $(PNR) -log $(dpc_tile_DIR)/logs/views_fast.log $(FLOW_DIR)/abstract.tcl

dpc_tile_check_slices: $(dpc_tile_DIR)/7_place.odb
	$(dpc_tile_RUN) scripts/check_slices.tcl

place: dpc_tile_place dpc_top_place
route: dpc_tile_route dpc_top_route
gds: dpc_tile_gds dpc_top_gds
views: $(TILE_VIEWS)/dpc_tile.lef $(TILE_VIEWS)/dpc_tile_slow.lib $(TILE_VIEWS)/dpc_tile_typical.lib \
  $(TILE_VIEWS)/dpc_tile_fast.lib
check_floorplan: dpc_tile_check_floorplan dpc_tile_check_slices dpc_top_check_floorplan
images: doc/img/dpc_tile.png doc/img/dpc_top.png doc/img/dpc_top_layout.png

# The routed top from its GDS: tiles, banks and the M9 supply straps.
doc/img/dpc_top_layout.png: $(dpc_top_GDS) $(FLOW_DIR)/layout_image.py
	mkdir -p doc/img
	$(KLAYOUT) -zz -r $(FLOW_DIR)/layout_image.py -rd gds=$(dpc_top_GDS) -rd out=$@ \
	  -rd width_px=800 -rd height_px=540 -rd frame_um=1.0 -rd strap_metals=90

# FLOW IN CI
# Both levels at full size through detailed routing and the ECO. The check
# fails on an illegal macro, an unconnected supply, an unrouted net, a router
# violation, a constraint that matches nothing, an unconstrained endpoint, or
# negative slack that signoff/pending does not list. Each test mode is timed
# in a session of its own.
dpc_tile_TEST_MODES := shift
dpc_top_TEST_MODES := shift capture

route_check_mode = env $($(1)_ENV) CHECK_MODE=$(2) SDC_FILE=constraints/$(1).$(2).sdc \
  $(PNR) -log $($(1)_DIR)/logs/route_check_$(2).log $(FLOW_DIR)/route_check.tcl || failed=1;

ci-flow: dpc_tile_route dpc_top_route
	@failed=0; \
	env $(dpc_tile_ENV) $(PNR) -log $(dpc_tile_DIR)/logs/route_check.log $(FLOW_DIR)/route_check.tcl || failed=1; \
	$(foreach mode,$(dpc_tile_TEST_MODES),$(call route_check_mode,dpc_tile,$(mode))) \
	env $(dpc_top_ENV) $(PNR) -log $(dpc_top_DIR)/logs/route_check.log $(FLOW_DIR)/route_check.tcl || failed=1; \
	$(foreach mode,$(dpc_top_TEST_MODES),$(call route_check_mode,dpc_top,$(mode))) \
	exit $$failed

.PHONY: place route gds views check_floorplan images dpc_tile_check_slices ci-flow
