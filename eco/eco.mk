# ECO 1: DOSE CEILING
# The frozen RTL and testbench stay as they are. The ECO's sources are a
# patched copy under the build folder, and its layout is a stage on the
# released routed top.
ECO1_DIR := $(BUILD)/dpc_top_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/dose_ceiling.patch $(wildcard eco/dose_ceiling_tb.patch)
ECO1_RTL = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_RTL))

$(eval $(call content_stamp,eco1_src,$(TOP_RTL) $(wildcard tb/*.sv tb/cells/*.sv) $(ECO1_PATCHES),patch -p1))

# The arguments are the copy's folder and the patches, in order.
patched_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb $(1)/ && \
  for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done && \
  cd $(1) && find rtl tb -type f | sort | xargs md5sum > patched.done

$(ECO1_SRC)/patched.done: $(STAMPS)/eco1_src.md5
	$(call patched_copy,$(ECO1_SRC),$(ECO1_PATCHES))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched.done

# SYNTHESIS
# The same script and options as the frozen top, on the patched copy.
ECO1_NETLIST := $(ECO1_DIR)/synth/dpc_top.v

$(eval $(call content_stamp,eco1_synth,$(ECO1_RTL) constraints/dpc_top.func.sdc $(SYNTH_SCRIPT),$(PLATFORM_DIR) dpc_top))
$(STAMPS)/eco1_synth.md5: $(ECO1_SRC)/patched.done

# The argument is the patched RTL.
patched_synth = rm -rf $(@D) && mkdir -p $(@D) && \
  { $(SYNTH) dpc_top $(@D) "dpc_tile" $(1) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; } && \
  grep -h "FLOW-040" $(@D)/synth.log

$(ECO1_NETLIST): $(STAMPS)/eco1_synth.md5
	$(call patched_synth,$(ECO1_RTL))

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

# LAYOUT
# The stage starts from the released top's final database. The patch lists
# the changed endpoints, the new registers and the gates that their cones
# need, by simulating the frozen, patched and routed netlists together.
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_BASE := $(dpc_top_DIR)/11_final.odb
ECO1_PATCH := $(ECO1_LAYOUT)/eco_patch.tcl
ECO1_CELL_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*
ECO1_MACRO_LEFS := $(TILE_VIEWS)/dpc_tile.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO1_ENV = $(dpc_top_ENV) RESULTS_DIR=$(ECO1_LAYOUT) REPORTS_DIR=$(ECO1_LAYOUT)/reports ECO_PATCH=$(ECO1_PATCH) \
  ECO_NAME=eco1 ECO_SLEW_MARGIN=25 ECO_NOISE_CURES=1 ECO_FROZEN_START=$(dpc_top_DIR)/dpc_top.def \
  ECO_FROZEN_REASON="ECO 1 adds the dose ceiling's registers, which join the clock tree, and removes the gates that \
  the changed registers no longer read."
ECO1_RUN = mkdir -p $(ECO1_LAYOUT)/reports $(ECO1_LAYOUT)/logs && \
  env $(ECO1_ENV) $(PNR) -log $(ECO1_LAYOUT)/logs/$(basename $(notdir $@)).log

$(eval $(call content_stamp,eco1_patch,flow/eco_cones.py $(TOP_NETLIST) $(ECO1_NETLIST) $(dpc_top_DIR)/dpc_top.v \
  $(ECO1_MACRO_LEFS),$(ECO1_CELL_LIBS)))
$(STAMPS)/eco1_patch.md5: $(TOP_NETLIST) $(ECO1_NETLIST) $(dpc_top_DIR)/dpc_top.v $(ECO1_MACRO_LEFS)

$(ECO1_PATCH): $(STAMPS)/eco1_patch.md5
	mkdir -p $(@D)
	python3 flow/eco_cones.py --frozen $(TOP_NETLIST) --patched $(ECO1_NETLIST) --routed $(dpc_top_DIR)/dpc_top.v \
	  --liberty '$(ECO1_CELL_LIBS)' --lef $(ECO1_MACRO_LEFS) --out $@

$(eval $(call content_stamp,eco1_stage,flow/eco_functional.tcl $(ECO1_BASE) $(ECO1_PATCH) $(LAYOUT_HOOKS) \
  $(dpc_top_BLOCK_FAST_LIBS) $(dpc_top_SETTINGS),$(PNR)))
$(STAMPS)/eco1_stage.md5: $(ECO1_BASE) $(ECO1_PATCH)

$(ECO1_LAYOUT)/10_eco.odb: $(STAMPS)/eco1_stage.md5
	mkdir -p $(ECO1_LAYOUT)
	cp $(ECO1_BASE) $(ECO1_LAYOUT)/10_base.odb
	$(ECO1_RUN) flow/eco_functional.tcl

$(eval $(call content_stamp,eco1_final,flow/final.tcl $(ECO1_LAYOUT)/10_eco.odb $(dpc_top_BLOCK_FAST_LIBS) \
  $(dpc_top_SETTINGS),$(PNR)))
$(STAMPS)/eco1_final.md5: $(ECO1_LAYOUT)/10_eco.odb

$(ECO1_LAYOUT)/11_final.odb $(ECO1_LAYOUT)/dpc_top.def $(ECO1_LAYOUT)/dpc_top.v $(ECO1_LAYOUT)/dpc_top.spef &: \
  $(STAMPS)/eco1_final.md5
	$(ECO1_RUN) flow/final.tcl

# GDS
$(ECO1_LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(dpc_top_BLOCK_LEFS)
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(dpc_top_BLOCK_LEFS) \
	  --reference-dir $(abspath $(ECO1_LAYOUT))

$(ECO1_LAYOUT)/dpc_top.gds: $(ECO1_LAYOUT)/dpc_top.def $(ECO1_LAYOUT)/klayout.lyt $(dpc_top_BLOCK_GDS)
	GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=dpc_top -rd in_def=$< \
	  -rd in_files="$(CELL_GDS) $(dpc_top_BLOCK_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO1_LAYOUT)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO1_LAYOUT)/logs/gds.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/gds.log; exit 1; }

# ROUTE CHECK
# As the flow's in CI: unrouted nets, macros, supplies, router violations and
# slack, then each test mode in a session of its own.
eco1-route-check: $(ECO1_LAYOUT)/10_eco.odb
	@failed=0; \
	env $(ECO1_ENV) $(PNR) -log $(ECO1_LAYOUT)/logs/route_check.log $(FLOW_DIR)/route_check.tcl || failed=1; \
	$(foreach mode,$(dpc_top_TEST_MODES),env $(ECO1_ENV) CHECK_MODE=$(mode) SDC_FILE=constraints/dpc_top.$(mode).sdc \
	  $(PNR) -log $(ECO1_LAYOUT)/logs/route_check_$(mode).log $(FLOW_DIR)/route_check.tcl || failed=1;) \
	exit $$failed

.PHONY: eco1-patch eco1-layout eco1-gds eco1-route-check
eco1-patch: $(ECO1_PATCH)
eco1-layout: $(ECO1_LAYOUT)/11_final.odb
eco1-gds: $(ECO1_LAYOUT)/dpc_top.gds

# FROZEN TABLE
# The stage writes the [frozen] table of its sign-off configuration, which is
# committed; sign-off compares the committed copy with the one just built.
eco1-frozen: $(ECO1_LAYOUT)/10_eco.odb
	cp $(ECO1_LAYOUT)/reports/frozen.toml signoff/dpc_top_eco1.frozen.toml

.PHONY: eco1-frozen

# PICTURE
# The ECO's top, drawn as the release's from its GDS, with the cells that
# the ECO added as dots.
ECO1_MARKS := eco1_*,u_apb.dose_max*,u_seq.cfg_dose_max*,u_spine_east.ceiling*,u_spine_east.high_*,u_spine_east.low_*,*dose_flags*

# The arguments are the DEF and the options that choose and size the marks.
top_picture = mkdir -p doc/img && \
  $(KLAYOUT) -zz -r $(FLOW_DIR)/layout_image.py -rd gds=$< -rd out=$@ \
  -rd width_px=800 -rd height_px=540 -rd frame_um=1.0 -rd strap_metals=90 -rd mark_def=$(1) $(2) && \
  convert $@ -colors 16 PNG8:$@

doc/img/dpc_top_eco1_layout.png: $(ECO1_LAYOUT)/dpc_top.gds $(ECO1_LAYOUT)/dpc_top.def $(FLOW_DIR)/layout_image.py
	$(call top_picture,$(ECO1_LAYOUT)/dpc_top.def,-rd mark_patterns='$(ECO1_MARKS)' -rd mark_um=1.5)

eco1-image: doc/img/dpc_top_eco1_layout.png
.PHONY: eco1-image
