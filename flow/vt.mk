# RELEASES 1.4 AND 1.4.1: THRESHOLD SWAP
# Cells of release 1.3's routed tile and top move to a higher threshold
# flavor of the same footprint where timing allows. No cell moves and no wire
# changes, so each level's stage reads the routed database and writes it
# again with other masters, and its GDS is streamed anew.
VT_TILE_LAYOUT ?= $(BUILD)/dpc_tile_vt/layout
VT_TILE_VIEWS ?= $(BUILD)/dpc_tile_vt/views
VT_TOP_LAYOUT ?= $(BUILD)/dpc_top_vt/layout
VT_TILE_BASE := $(dpc_tile_DIR)
VT_TOP_BASE := $(ECO1_LAYOUT)
# Each stage empties its own folder first, so it must never be the release's.
ifneq ($(filter $(abspath $(VT_TILE_BASE)) $(abspath $(VT_TOP_BASE)),$(abspath $(VT_TILE_LAYOUT)) $(abspath $(VT_TOP_LAYOUT))),)
$(error the threshold swap would write into a released layout folder)
endif
VT_TOP_BLOCK_LIBS := $(VT_TILE_VIEWS)/dpc_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
VT_TOP_BLOCK_FAST_LIBS := $(VT_TILE_VIEWS)/dpc_tile_fast.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

VT_TILE_ENV = $(dpc_tile_ENV) RESULTS_DIR=$(VT_TILE_LAYOUT) REPORTS_DIR=$(VT_TILE_LAYOUT)/reports \
  VIEWS_DIR=$(VT_TILE_VIEWS) BASE_SPEF=$(VT_TILE_BASE)/dpc_tile.spef
VT_TOP_ENV = $(dpc_top_ENV) RESULTS_DIR=$(VT_TOP_LAYOUT) REPORTS_DIR=$(VT_TOP_LAYOUT)/reports \
  BLOCK_LIBS="$(VT_TOP_BLOCK_LIBS)" BLOCK_FAST_LIBS="$(VT_TOP_BLOCK_FAST_LIBS)" \
  BASE_SPEF=$(VT_TOP_BASE)/dpc_top.spef

# The stage folder also takes the names that the checks look for: the placed
# and routed databases are the final one, and the chains are the release's.
vt_stage_folder = rm -rf $(1) && mkdir -p $(1)/reports $(1)/logs && \
  cp $(2)/11_final.odb $(1)/10_base.odb && cp $(2)/reports/scan_chains.txt $(1)/reports/ && \
  ln -s 11_final.odb $(1)/7_place.odb && ln -s 11_final.odb $(1)/10_eco.odb

# TILE
$(eval $(call content_stamp,vt_tile,flow/vt_swap.tcl flow/dpc_tile.vt.tcl $(VT_TILE_BASE)/11_final.odb \
  $(VT_TILE_BASE)/dpc_tile.spef constraints/dpc_tile.shift.sdc $(dpc_tile_SETTINGS),$(PNR) $(PLACE_CORES)))
$(STAMPS)/vt_tile.md5: $(VT_TILE_BASE)/11_final.odb $(VT_TILE_BASE)/dpc_tile.spef

$(VT_TILE_LAYOUT)/11_final.odb $(VT_TILE_LAYOUT)/dpc_tile.def $(VT_TILE_LAYOUT)/dpc_tile.v \
  $(VT_TILE_LAYOUT)/dpc_tile.spef &: $(STAMPS)/vt_tile.md5
	$(call vt_stage_folder,$(VT_TILE_LAYOUT),$(VT_TILE_BASE))
	env $(VT_TILE_ENV) $(PNR) -log $(VT_TILE_LAYOUT)/logs/vt_swap.log flow/vt_swap.tcl

# Timing views of the swapped tile, each corner in a session of its own. The
# abstract stays that of the release, which vt-tile-lef confirms.
$(eval $(call content_stamp,vt_tile_views,$(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/view_sdc.tcl \
  $(VT_TILE_LAYOUT)/11_final.odb $(dpc_tile_SETTINGS),$(PNR)))
$(STAMPS)/vt_tile_views.md5: $(VT_TILE_LAYOUT)/11_final.odb

$(VT_TILE_VIEWS)/dpc_tile.lef $(VT_TILE_VIEWS)/dpc_tile_slow.lib &: $(STAMPS)/vt_tile_views.md5
	mkdir -p $(VT_TILE_VIEWS)
	env $(VT_TILE_ENV) $(PNR) -log $(VT_TILE_LAYOUT)/logs/views_slow.log $(FLOW_DIR)/abstract.tcl

$(VT_TILE_VIEWS)/dpc_tile_typical.lib: $(STAMPS)/vt_tile_views.md5
	mkdir -p $(VT_TILE_VIEWS)
	env $(VT_TILE_ENV) LIB_CORNER=TT $(PNR) -log $(VT_TILE_LAYOUT)/logs/views_typical.log $(FLOW_DIR)/abstract.tcl

$(VT_TILE_VIEWS)/dpc_tile_fast.lib: $(STAMPS)/vt_tile_views.md5
	mkdir -p $(VT_TILE_VIEWS)
	env $(VT_TILE_ENV) LIB_CORNER=FF $(PNR) -log $(VT_TILE_LAYOUT)/logs/views_fast.log $(FLOW_DIR)/abstract.tcl

VT_TILE_VIEW_FILES := $(VT_TILE_VIEWS)/dpc_tile.lef $(VT_TILE_VIEWS)/dpc_tile_slow.lib \
  $(VT_TILE_VIEWS)/dpc_tile_typical.lib $(VT_TILE_VIEWS)/dpc_tile_fast.lib

vt-tile-lef: $(VT_TILE_VIEWS)/dpc_tile.lef $(TILE_VIEWS)/dpc_tile.lef
	cmp $(TILE_VIEWS)/dpc_tile.lef $(VT_TILE_VIEWS)/dpc_tile.lef
	@echo "dpc_tile LEF of the swapped tile equals release 1.3's"

# TOP
# The ECO 1 top, timed with the swapped tile's views.
$(eval $(call content_stamp,vt_top,flow/vt_swap.tcl flow/dpc_top.vt.tcl $(VT_TOP_BASE)/11_final.odb \
  $(VT_TOP_BASE)/dpc_top.spef $(VT_TOP_BLOCK_LIBS) $(VT_TOP_BLOCK_FAST_LIBS) constraints/dpc_top.shift.sdc \
  constraints/dpc_top.capture.sdc $(dpc_top_SETTINGS),$(PNR) $(PLACE_CORES)))
$(STAMPS)/vt_top.md5: $(VT_TOP_BASE)/11_final.odb $(VT_TOP_BASE)/dpc_top.spef $(VT_TOP_BLOCK_LIBS) \
  $(VT_TOP_BLOCK_FAST_LIBS)

$(VT_TOP_LAYOUT)/11_final.odb $(VT_TOP_LAYOUT)/dpc_top.def $(VT_TOP_LAYOUT)/dpc_top.v \
  $(VT_TOP_LAYOUT)/dpc_top.spef &: $(STAMPS)/vt_top.md5
	$(call vt_stage_folder,$(VT_TOP_LAYOUT),$(VT_TOP_BASE))
	env $(VT_TOP_ENV) $(PNR) -log $(VT_TOP_LAYOUT)/logs/vt_swap.log flow/vt_swap.tcl

# GDS
# Streamed from each level's DEF as the release's, the top with the swapped
# tile's layout.
vt_gds = GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2)/$(1).def \
  -rd in_files="$(CELL_GDS) $(3)" -rd seal_file="" -rd out_file=$(2)/$(1).gds \
  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
  > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; exit 1; }
vt_lyt = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(1)/klayout.lyt --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(2) \
  --reference-dir $(abspath $(1))

$(VT_TILE_LAYOUT)/dpc_tile.gds: $(VT_TILE_LAYOUT)/dpc_tile.def
	$(call vt_lyt,$(VT_TILE_LAYOUT),)
	$(call vt_gds,dpc_tile,$(VT_TILE_LAYOUT),)

$(VT_TOP_LAYOUT)/dpc_top.gds: $(VT_TOP_LAYOUT)/dpc_top.def $(VT_TILE_LAYOUT)/dpc_tile.gds $(dpc_top_BLOCK_LEFS)
	$(call vt_lyt,$(VT_TOP_LAYOUT),$(dpc_top_BLOCK_LEFS))
	$(call vt_gds,dpc_top,$(VT_TOP_LAYOUT),$(VT_TILE_LAYOUT)/dpc_tile.gds)

# ROUTE CHECK
# As the flow's in CI, on each level's swapped database: unrouted nets,
# macros, supplies, router violations and slack, then each test mode in a
# session of its own.
vt_route_check = env $(1) $(PNR) -log $(2)/logs/route_check.log $(FLOW_DIR)/route_check.tcl || failed=1; \
  $(foreach mode,$(3),env $(1) CHECK_MODE=$(mode) SDC_FILE=constraints/$(4).$(mode).sdc \
  $(PNR) -log $(2)/logs/route_check_$(mode).log $(FLOW_DIR)/route_check.tcl || failed=1;)

vt-route-check: $(VT_TILE_LAYOUT)/11_final.odb $(VT_TOP_LAYOUT)/11_final.odb
	@failed=0; \
	$(call vt_route_check,$(VT_TILE_ENV),$(VT_TILE_LAYOUT),$(dpc_tile_TEST_MODES),dpc_tile) \
	$(call vt_route_check,$(VT_TOP_ENV),$(VT_TOP_LAYOUT),$(dpc_top_TEST_MODES),dpc_top) \
	exit $$failed

# PICTURE
# The routed top of release 1.4.1 from its GDS, as the release's, with the top's
# own swapped cells as dots.
doc/img/dpc_top_vt_layout.png: $(VT_TOP_LAYOUT)/dpc_top.gds $(VT_TOP_LAYOUT)/dpc_top.def $(FLOW_DIR)/layout_image.py
	$(call top_picture,$(VT_TOP_LAYOUT)/dpc_top.def,-rd mark_list=$(VT_TOP_LAYOUT)/reports/vt_swaps.txt -rd mark_um=1.2)

.PHONY: vt-tile-layout vt-tile-views vt-tile-lef vt-tile-gds vt-top-layout vt-top-gds vt-gds vt-route-check vt-image
vt-tile-layout: $(VT_TILE_LAYOUT)/11_final.odb
vt-tile-views: $(VT_TILE_VIEW_FILES)
vt-tile-gds: $(VT_TILE_LAYOUT)/dpc_tile.gds
vt-top-layout: $(VT_TOP_LAYOUT)/11_final.odb
vt-top-gds: $(VT_TOP_LAYOUT)/dpc_top.gds
vt-gds: vt-tile-gds vt-top-gds vt-tile-views
vt-image: doc/img/dpc_top_vt_layout.png
