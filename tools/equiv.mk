# EQUIVALENCE
# The last netlist of the flow at each level against the RTL.
EQUIV_TILE_NETLIST ?= $(BUILD)/dpc_tile/layout/dpc_tile.v
EQUIV_TOP_NETLIST ?= $(BUILD)/dpc_top/layout/dpc_top.v
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_TAG ?= equiv
EQUIV_MODES ?= func capture
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_REF = gatesyn ref
EQUIV_JOB = python3 $(CURDIR)/tools/equiv_job.py

# func holds the chains off and the design in its functional mode. capture leaves scan_mode
# free, so the clock mux, the forced gates and the reset bypass are proved as well.
EQUIV_CONSTANTS_func := scan_en=0 scan_mode=0
EQUIV_CONSTANTS_capture := scan_en=0

# Every flavour, since the flow swaps cells to SLVT. Fill, tap and decap cells have no Liberty view.
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
EQUIV_IGNORE := 'TAPCELL_*' 'FILLER*' 'DECAP*'

# The arguments are the level, its netlist, its RTL, its black boxes, its clocks and the scan
# outputs that the RTL ties low. The checker refuses inputs in its own folder and paths through a
# link, so the inputs go to in/ and the job runs from the real path.
define equiv_level
$(1)_EQUIV := $$(EQUIV_DIR)/$(1)
$(1)_EQUIV_STAGES := $(BUILD)/$(1)/synth/stages

$(1)_EQUIV_INPUTS = $(2) $(3) $$(wildcard $$($(1)_EQUIV_STAGES)/*) $(EQUIV_LIBS) \
  tools/equiv.mk tools/equiv_job.py
$(1)_EQUIV_SETTINGS = $(EQUIV_REF) $(EQUIV) $(EQUIV_THREADS) $(EQUIV_WALL_S)
$$(eval $$(call content_stamp,$(EQUIV_TAG)_$(1),$$($(1)_EQUIV_INPUTS),$$($(1)_EQUIV_SETTINGS)))

$(STAMPS)/$(EQUIV_TAG)_$(1).md5: $(2)

$$($(1)_EQUIV)/in/ready: $(STAMPS)/$(EQUIV_TAG)_$(1).md5
	@rm -rf $$($(1)_EQUIV) && mkdir -p $$(@D)
	$(EQUIV_REF) --top $(1) $$(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(4)) \
	  --remove-port $(6) --findings $$(@D)/findings.txt -o $$(@D)/ref.v $(3) \
	  > $$($(1)_EQUIV)/ref.log 2>&1 || { tail -20 $$($(1)_EQUIV)/ref.log; exit 1; }
	cp -r $$($(1)_EQUIV_STAGES) $$(@D)/stages
	$(EQUIV_JOB) netlist $(2) --out $$(@D)/net.v --remove-port $(6) --ignore $(EQUIV_IGNORE)
	@touch $$@

$$($(1)_EQUIV)/%.pass: $$($(1)_EQUIV)/in/ready
	@rm -f $$@
	$(EQUIV_JOB) job --name $$* --top $(1) --reference in/ref.v --netlist in/net.v \
	  --hints in/stages --lib $(EQUIV_LIBS) --clock $(5) --constant $$(EQUIV_CONSTANTS_$$*) \
	  --ignore $(EQUIV_IGNORE) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --out $$(@D)/$$*.yaml
	cd -P $$(@D) && { $(EQUIV) $$*.yaml > $$*.out 2>&1; code=$$$$?; } && \
	  $(EQUIV_JOB) verdict --name "$(1) $$*" --output $$*.out --report $$*.json --exit-code $$$$code
	@touch $$@
endef

$(eval $(call equiv_level,dpc_tile,$(EQUIV_TILE_NETLIST),$(TILE_RTL),,core_clk,scan_out))
$(eval $(call equiv_level,dpc_top,$(EQUIV_TOP_NETLIST),$(TOP_RTL),dpc_tile,\
  core_clk apb_clk,scan_out))

.PHONY: equiv equiv-tile equiv-top equiv-fault
equiv: equiv-tile equiv-top
equiv-tile: $(foreach mode,$(EQUIV_MODES),$(dpc_tile_EQUIV)/$(mode).pass)
equiv-top: $(foreach mode,$(EQUIV_MODES),$(dpc_top_EQUIV)/$(mode).pass)

# SEEN TO FAIL
# A tile copy with one product gate turned from AND2 into OR2 must end in a difference, exit 1.
EQUIV_FAULT_DIR = $(BUILD)/equiv/fault

equiv-fault: $(EQUIV_TILE_NETLIST)
	@mkdir -p $(EQUIV_FAULT_DIR)
	python3 tools/equiv_fault.py $(EQUIV_TILE_NETLIST) --out $(EQUIV_FAULT_DIR)/dpc_tile.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equiv-tile \
	  EQUIV_TAG=equiv_fault EQUIV_DIR=$(EQUIV_FAULT_DIR) EQUIV_MODES=func \
	  EQUIV_TILE_NETLIST=$(EQUIV_FAULT_DIR)/dpc_tile.v; then \
	  echo "equiv-fault: FAIL, the faulty netlist passed"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_FAULT_DIR)/dpc_tile/func.out \
	  && echo "equiv-fault: PASS, the faulty netlist was refused" \
	  || { echo "equiv-fault: FAIL, the run ended without a difference"; exit 1; }
