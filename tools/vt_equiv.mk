# RELEASE 1.4 EQUIVALENCE
# The swapped tile against the frozen RTL with the release's synthesis
# stages as hints, and the swapped top against the patched RTL with those of
# the patched RTL's synthesis, as eco1-equiv does. Folder and stamps are
# their own.
VT_TILE_LAYOUT ?= $(BUILD)/dpc_tile_vt/layout
VT_TOP_LAYOUT ?= $(BUILD)/dpc_top_vt/layout
VT_CHECK_TILE_LAYOUT ?= $(VT_TILE_LAYOUT)
VT_CHECK_TOP_LAYOUT ?= $(VT_TOP_LAYOUT)
VT_EQUIV_DIR ?= $(BUILD)/equiv/vt
VT_EQUIV_TILE_NETLIST = $(VT_CHECK_TILE_LAYOUT)/dpc_tile.v
VT_EQUIV_TOP_NETLIST = $(VT_CHECK_TOP_LAYOUT)/dpc_top.v
VT_EQUIV_TAG ?= vt_equiv
VT_EQUIV = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) EQUIV_TAG=$(VT_EQUIV_TAG) \
  EQUIV_DIR=$(VT_EQUIV_DIR)

.PHONY: vt-equiv vt-equiv-tile vt-equiv-top
.NOTPARALLEL: vt-equiv

vt-equiv: vt-equiv-tile vt-equiv-top

vt-equiv-tile: $(VT_EQUIV_TILE_NETLIST) $(TILE_NETLIST)
	$(VT_EQUIV) equiv-tile EQUIV_TILE_NETLIST=$(VT_EQUIV_TILE_NETLIST)

# The top's RTL and synthesis are ECO 1's unless a later ECO names its own.
VT_CHECK_DESIGN ?= $(ECO1_DESIGN)
VT_CHECK_SRC ?= $(ECO1_SRC)
VT_EQUIV_TOP_SYNTH ?= $(ECO1_SYNTH)
VT_EQUIV_TOP_RENAME ?=
VT_EQUIV_TOP_RTL = $(call json_list,$(VT_CHECK_DESIGN),["files"])

vt-equiv-top: $(VT_EQUIV_TOP_NETLIST) $(VT_EQUIV_TOP_SYNTH)/dpc_top.v $(VT_CHECK_SRC)/patched.done
	$(VT_EQUIV) equiv-top EQUIV_TOP_NETLIST=$(VT_EQUIV_TOP_NETLIST) EQUIV_TOP_RTL='$(VT_EQUIV_TOP_RTL)' \
	  EQUIV_TOP_STAGES=$(VT_EQUIV_TOP_SYNTH)/stages EQUIV_TOP_RENAME=$(VT_EQUIV_TOP_RENAME)
