# ECO 2: APB STATUS AND KERNEL SUM
# The APB block's views of core levels no longer restart with apb_rst_n, and
# the KERNEL write compares the whole coefficient sum. The patches go on a
# copy of the frozen sources after ECO 1's, and the layout is a stage on
# release 1.4.1's routed top.
ECO2_DIR := $(BUILD)/dpc_top_eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/apb_status.patch $(wildcard eco/apb_status_tb.patch)
ECO2_RTL = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(TOP_RTL))
ECO2_PATCHED = $(ECO2_SRC)/patched.done
ECO2_DESIGN := eco/dpc_top_eco2.json

$(eval $(call content_stamp,eco2_src,$(TOP_RTL) $(wildcard tb/*.sv tb/cells/*.sv) $(ECO2_PATCHES),patch -p1))

$(ECO2_PATCHED): $(STAMPS)/eco2_src.md5
	$(call patched_copy,$(ECO2_SRC),$(ECO2_PATCHES))

.PHONY: eco2-src
eco2-src: $(ECO2_PATCHED)

# SYNTHESIS
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/dpc_top.v

$(eval $(call content_stamp,eco2_synth,$(ECO2_RTL) constraints/dpc_top.func.sdc $(SYNTH_SCRIPT),$(PLATFORM_DIR) dpc_top))
$(STAMPS)/eco2_synth.md5: $(ECO2_PATCHED)

$(ECO2_NETLIST): $(STAMPS)/eco2_synth.md5
	$(call patched_synth,$(ECO2_RTL))

.PHONY: eco2-synth
eco2-synth: $(ECO2_NETLIST)

# LAYOUT
# The base is release 1.4.1's final top, timed with the swapped tile's views.
# That top has ECO 1's function, so ECO 1's netlist is the frozen one. The
# swap left about 240 base nets that meet their slew limits but not ECO 1's
# margin of 25%, and some 80 block inputs that the router's noise cures want
# sharper, all of which repair would buffer. ECO 2 therefore keeps no slew
# margin and turns the cures off.
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_BASE := $(VT_TOP_LAYOUT)
ECO2_PATCH := $(ECO2_LAYOUT)/eco_patch.tcl
ECO2_ENV = $(VT_TOP_ENV) RESULTS_DIR=$(ECO2_LAYOUT) REPORTS_DIR=$(ECO2_LAYOUT)/reports ECO_PATCH=$(ECO2_PATCH) \
  ECO_NAME=eco2 ECO_SLEW_MARGIN=0 ECO_NOISE_CURES=0 ECO_FROZEN_START=$(ECO2_BASE)/dpc_top.def \
  ECO_FROZEN_REASON="ECO 2 takes the reset off three synchronizers of the APB block and widens the KERNEL sum's \
  compare, and removes the gates that the changed registers no longer read."
ECO2_RUN = mkdir -p $(ECO2_LAYOUT)/reports $(ECO2_LAYOUT)/logs && \
  env $(ECO2_ENV) $(PNR) -log $(ECO2_LAYOUT)/logs/$(basename $(notdir $@)).log
ECO2_MACRO_LEFS := $(VT_TILE_VIEWS)/dpc_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(eval $(call content_stamp,eco2_patch,flow/eco_cones.py $(ECO1_NETLIST) $(ECO2_NETLIST) $(ECO2_BASE)/dpc_top.v \
  $(ECO2_MACRO_LEFS),$(ECO1_CELL_LIBS)))
$(STAMPS)/eco2_patch.md5: $(ECO1_NETLIST) $(ECO2_NETLIST) $(ECO2_BASE)/dpc_top.v $(ECO2_MACRO_LEFS)

# The routed registers that the patched synthesis names otherwise are listed
# for the equivalence proof, whose hints carry the patched names.
ECO2_RENAMED := $(ECO2_LAYOUT)/renamed_registers.txt

$(ECO2_PATCH) $(ECO2_RENAMED) &: $(STAMPS)/eco2_patch.md5
	mkdir -p $(@D)
	python3 flow/eco_cones.py --frozen $(ECO1_NETLIST) --patched $(ECO2_NETLIST) --routed $(ECO2_BASE)/dpc_top.v \
	  --liberty '$(ECO1_CELL_LIBS)' --lef $(ECO2_MACRO_LEFS) --out $(ECO2_PATCH) --renamed $(ECO2_RENAMED)

$(eval $(call content_stamp,eco2_stage,flow/eco_functional.tcl $(ECO2_BASE)/11_final.odb $(ECO2_PATCH) \
  $(LAYOUT_HOOKS) $(VT_TOP_BLOCK_LIBS) $(VT_TOP_BLOCK_FAST_LIBS) $(dpc_top_SETTINGS),$(PNR)))
$(STAMPS)/eco2_stage.md5: $(ECO2_BASE)/11_final.odb $(ECO2_PATCH) $(VT_TOP_BLOCK_LIBS) $(VT_TOP_BLOCK_FAST_LIBS)

$(ECO2_LAYOUT)/10_eco.odb: $(STAMPS)/eco2_stage.md5
	mkdir -p $(ECO2_LAYOUT)
	cp $(ECO2_BASE)/11_final.odb $(ECO2_LAYOUT)/10_base.odb
	$(ECO2_RUN) flow/eco_functional.tcl

$(eval $(call content_stamp,eco2_final,flow/final.tcl $(ECO2_LAYOUT)/10_eco.odb $(VT_TOP_BLOCK_LIBS) \
  $(VT_TOP_BLOCK_FAST_LIBS) $(dpc_top_SETTINGS),$(PNR)))
$(STAMPS)/eco2_final.md5: $(ECO2_LAYOUT)/10_eco.odb

$(ECO2_LAYOUT)/11_final.odb $(ECO2_LAYOUT)/dpc_top.def $(ECO2_LAYOUT)/dpc_top.v $(ECO2_LAYOUT)/dpc_top.spef &: \
  $(STAMPS)/eco2_final.md5
	$(ECO2_RUN) flow/final.tcl

# GDS
# Streamed as release 1.4.1's top, with the swapped tile's layout.
$(ECO2_LAYOUT)/dpc_top.gds: $(ECO2_LAYOUT)/dpc_top.def $(VT_TILE_LAYOUT)/dpc_tile.gds $(dpc_top_BLOCK_LEFS)
	$(call vt_lyt,$(ECO2_LAYOUT),$(dpc_top_BLOCK_LEFS))
	$(call vt_gds,dpc_top,$(ECO2_LAYOUT),$(VT_TILE_LAYOUT)/dpc_tile.gds)

# ROUTE CHECK
eco2-route-check: $(ECO2_LAYOUT)/10_eco.odb
	@failed=0; \
	$(call vt_route_check,$(ECO2_ENV),$(ECO2_LAYOUT),$(dpc_top_TEST_MODES),dpc_top) \
	exit $$failed

.PHONY: eco2-patch eco2-layout eco2-gds eco2-route-check eco2-frozen eco2-image
eco2-patch: $(ECO2_PATCH)
eco2-layout: $(ECO2_LAYOUT)/11_final.odb
eco2-gds: $(ECO2_LAYOUT)/dpc_top.gds

# FROZEN TABLE
eco2-frozen: $(ECO2_LAYOUT)/10_eco.odb
	cp $(ECO2_LAYOUT)/reports/frozen.toml signoff/dpc_top_eco2.frozen.toml

# PICTURE
# The routed top of release 1.5, with the cells that ECO 2 added as dots.
doc/img/dpc_top_eco2_layout.png: $(ECO2_LAYOUT)/dpc_top.gds $(ECO2_LAYOUT)/dpc_top.def $(FLOW_DIR)/layout_image.py
	$(call top_picture,$(ECO2_LAYOUT)/dpc_top.def,-rd mark_patterns='eco2_*' -rd mark_um=3.0)

eco2-image: doc/img/dpc_top_eco2_layout.png

# OWN CHECKS
# Release 1.4.1's checks, run on ECO 2's top with the ECO's sources and
# scratch folders of their own. The tile is release 1.4.1's.
ECO2_CHECK_VARS = VT_CHECK_TOP_LAYOUT=$(ECO2_LAYOUT) VT_CHECK_DESIGN=$(ECO2_DESIGN) VT_CHECK_SRC=$(ECO2_SRC) \
  VT_CHECKS_DIR=$(BUILD)/checks/eco2 VT_SCAN_OUT=$(BUILD)/scan/eco2 VT_FLAT_DIR=$(BUILD)/flat/eco2 \
  VT_EQUIV_DIR=$(BUILD)/equiv/eco2 VT_EQUIV_TAG=eco2_equiv VT_EQUIV_TOP_SYNTH=$(ECO2_SYNTH) \
  VT_EQUIV_TOP_RENAME=$(ECO2_RENAMED)
ECO2_CHECKS := eco2-check-floorplan eco2-check-slices eco2-check-scan eco2-check-xstate eco2-check-xstate-gates \
  eco2-check-vt eco2-check-idle-power eco2-flat-timing eco2-check-clock-tree eco2-equiv

.PHONY: eco2-checks $(ECO2_CHECKS) eco2-handoff
.NOTPARALLEL: eco2-checks

eco2-checks: $(ECO2_CHECKS) equiv-booth eco2-handoff

$(ECO2_CHECKS) eco2-handoff: eco2-%:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) vt-$* $(ECO2_CHECK_VARS)

# HAND-OFF VIEWS
# Release 1.5 is the product, so make handoff takes ECO 2's top. These
# defaults must be read before scripts/vt_checks.mk, which sets release
# 1.4.1's.
HANDOFF_TOP_ODB ?= $(ECO2_LAYOUT)/11_final.odb
HANDOFF_TOP_GDS ?= $(ECO2_LAYOUT)/dpc_top.gds
HANDOFF_V1_4_1 ?= $(BUILD)/handoff_v1.4.1

.PHONY: handoff-v1.4.1
handoff-v1.4.1:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) vt-handoff HANDOFF=$(HANDOFF_V1_4_1)
