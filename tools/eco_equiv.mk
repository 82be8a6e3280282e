# ECO 1 EQUIVALENCE
# The ECO's routed top against the patched RTL, with the stages of the
# patched RTL's synthesis as hints. The scan outputs are taken off both sides
# as in the release's proof. The tile keeps the release's proof.
ECO1_EQUIV_DIR ?= $(BUILD)/equiv/eco1
ECO1_EQUIV_RTL ?= $(ECO1_DESIGN_FILES)
ECO1_EQUIV_STAGES ?= $(ECO1_SYNTH)/stages

.PHONY: eco1-equiv
eco1-equiv: $(ECO1_TOP_NETLIST) $(ECO1_SYNTH)/dpc_top.v $(ECO1_PATCHED)
	$(ECO1_MAKE) equiv-top EQUIV_TAG=eco1_equiv EQUIV_DIR=$(ECO1_EQUIV_DIR) \
	  EQUIV_TOP_NETLIST=$(ECO1_TOP_NETLIST) EQUIV_TOP_RTL='$(ECO1_EQUIV_RTL)' \
	  EQUIV_TOP_STAGES=$(ECO1_EQUIV_STAGES)
