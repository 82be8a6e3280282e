# EQUIVALENCE
# The last netlist of the flow at each level against the RTL.
EQUIV_TILE_NETLIST ?= $(BUILD)/dpc_tile/layout/dpc_tile.v
EQUIV_TOP_NETLIST ?= $(BUILD)/dpc_top/layout/dpc_top.v
EQUIV_TILE_RTL ?= $(TILE_RTL)
EQUIV_TOP_RTL ?= $(TOP_RTL)
EQUIV_TILE_STAGES ?= $(BUILD)/dpc_tile/synth/stages
EQUIV_TOP_STAGES ?= $(BUILD)/dpc_top/synth/stages
EQUIV_TOP_RENAME ?=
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

# The arguments are the level, its netlist, its RTL, its black boxes, its clocks, the scan
# outputs that the RTL ties low, its synthesis stages and a file of instances to rename. The
# checker refuses inputs in its own folder and paths through a link, so the inputs go to in/
# and the job runs from the real path.
define equiv_level
$(1)_EQUIV := $$(EQUIV_DIR)/$(1)
$(1)_EQUIV_STAGES := $(7)

$(1)_EQUIV_INPUTS = $(2) $(3) $$(wildcard $$($(1)_EQUIV_STAGES)/*) $(EQUIV_LIBS) \
  tools/equiv.mk tools/equiv_job.py $(8)
$(1)_EQUIV_SETTINGS = $(EQUIV_REF) $(EQUIV) $(EQUIV_THREADS) $(EQUIV_WALL_S)
$$(eval $$(call content_stamp,$(EQUIV_TAG)_$(1),$$($(1)_EQUIV_INPUTS),$$($(1)_EQUIV_SETTINGS)))

$(STAMPS)/$(EQUIV_TAG)_$(1).md5: $(2)

$$($(1)_EQUIV)/in/ready: $(STAMPS)/$(EQUIV_TAG)_$(1).md5
	@rm -rf $$($(1)_EQUIV) && mkdir -p $$(@D)
	$(EQUIV_REF) --top $(1) $$(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(4)) \
	  --remove-port $(6) --findings $$(@D)/findings.txt -o $$(@D)/ref.v $(3) \
	  > $$($(1)_EQUIV)/ref.log 2>&1 || { tail -20 $$($(1)_EQUIV)/ref.log; exit 1; }
	cp -r $$($(1)_EQUIV_STAGES) $$(@D)/stages
	$(EQUIV_JOB) netlist $(2) --out $$(@D)/net.v --remove-port $(6) --ignore $(EQUIV_IGNORE) \
	  $(if $(8),--rename $(8))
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

$(eval $(call equiv_level,dpc_tile,$(EQUIV_TILE_NETLIST),$(EQUIV_TILE_RTL),,core_clk,scan_out,\
  $(EQUIV_TILE_STAGES)))
$(eval $(call equiv_level,dpc_top,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_RTL),dpc_tile,\
  core_clk apb_clk,scan_out,$(EQUIV_TOP_STAGES),$(EQUIV_TOP_RENAME)))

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

# BOOTH NEGATE MUTANT
# The surviving mutant drops the negate term of window 111. Its Booth copy is synthesized with the
# product at each shape that the tile uses (value and product bits) and proved against the RTL.
# A copy with a wrong negate term must end in a difference, exit 1.
EQUIV_BOOTH_DIR ?= $(BUILD)/equiv/booth
EQUIV_BOOTH_SHAPES ?= 16x24 8x16 9x16
EQUIV_BOOTH_WRONG_SHAPES ?= $(EQUIV_BOOTH_SHAPES)
EQUIV_BOOTH_MUTANT ?= tests/booth/negate/dpc_tile_booth.sv
EQUIV_BOOTH_WRONG ?= tests/booth/wrong/dpc_tile_booth.sv
EQUIV_BOOTH_WALL_S ?= 300
EQUIV_BOOTH_TOP = dpc_booth_multiply
EQUIV_BOOTH_UNIT = rtl/dpc_tile_product.sv tests/booth/dpc_booth_multiply.sv
EQUIV_BOOTH_JOB = python3 $(CURDIR)/tools/equiv_booth.py

# The tile's synthesis libraries and clock. The unit spans two pipeline stages of the tile, so it
# misses 680 ps (FLOW-042), which does not matter to the proof.
EQUIV_BOOTH_SYNTH_LIBS := $(foreach vt,LVT RVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
  $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
EQUIV_BOOTH_SYNTH = gatesyn --top $(EQUIV_BOOTH_TOP) $(addprefix --lib ,$(EQUIV_BOOTH_SYNTH_LIBS)) \
  --period 680 --same-polarity --threads $(EQUIV_THREADS)

EQUIV_BOOTH_INPUTS = rtl/dpc_tile_booth.sv $(EQUIV_BOOTH_UNIT) $(EQUIV_BOOTH_MUTANT) \
  $(EQUIV_BOOTH_WRONG) $(EQUIV_BOOTH_SYNTH_LIBS) $(EQUIV_LIBS) \
  tools/equiv.mk tools/equiv_booth.py tools/equiv_job.py
EQUIV_BOOTH_SETTINGS = $(EQUIV_BOOTH_SYNTH) $(EQUIV_REF) $(EQUIV) $(EQUIV_BOOTH_WALL_S)
$(eval $(call content_stamp,$(EQUIV_TAG)_booth,$(EQUIV_BOOTH_INPUTS),$(EQUIV_BOOTH_SETTINGS)))

booth_parameters = -G WIDTH=$(word 1,$(subst x, ,$(1))) -G OUT=$(word 2,$(subst x, ,$(1)))

# The arguments are the case, its Booth copy and its shape. The netlist, the reference and the
# stages go to in/, below the folder that the job runs from.
define equiv_booth_case
$(EQUIV_BOOTH_DIR)/$(1)/in/ready: $(STAMPS)/$(EQUIV_TAG)_booth.md5
	@rm -rf $$(EQUIV_BOOTH_DIR)/$(1) && mkdir -p $$(@D)
	$(EQUIV_BOOTH_SYNTH) $(call booth_parameters,$(3)) --stages $$(@D)/stages -o $$(@D)/net.v \
	  $(2) $(EQUIV_BOOTH_UNIT) > $$(EQUIV_BOOTH_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -20 $$(EQUIV_BOOTH_DIR)/$(1)/synth.log; exit 1; }
	$(EQUIV_REF) --top $(EQUIV_BOOTH_TOP) $(call booth_parameters,$(3)) \
	  --findings $$(@D)/findings.txt -o $$(@D)/ref.v rtl/dpc_tile_booth.sv $(EQUIV_BOOTH_UNIT) \
	  > $$(EQUIV_BOOTH_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -20 $$(EQUIV_BOOTH_DIR)/$(1)/ref.log; exit 1; }
	$(EQUIV_BOOTH_JOB) job --name $(1) --top $(EQUIV_BOOTH_TOP) --reference in/ref.v \
	  --netlist in/net.v --hints in/stages --lib $(EQUIV_LIBS) --threads $(EQUIV_THREADS) \
	  --wall $(EQUIV_BOOTH_WALL_S) --out $$(EQUIV_BOOTH_DIR)/$(1)/$(1).yaml
	@touch $$@
endef

$(foreach shape,$(EQUIV_BOOTH_SHAPES),\
  $(eval $(call equiv_booth_case,negate_$(shape),$(EQUIV_BOOTH_MUTANT),$(shape))))
$(foreach shape,$(EQUIV_BOOTH_WRONG_SHAPES),\
  $(eval $(call equiv_booth_case,wrong_$(shape),$(EQUIV_BOOTH_WRONG),$(shape))))

$(EQUIV_BOOTH_DIR)/negate_%/proved: $(EQUIV_BOOTH_DIR)/negate_%/in/ready
	@rm -f $@
	cd -P $(@D) && { $(EQUIV) negate_$*.yaml > negate_$*.out 2>&1; code=$$?; } && \
	  $(EQUIV_JOB) verdict --name "booth negate $*" --output negate_$*.out \
	  --report negate_$*.json --exit-code $$code
	@touch $@

$(EQUIV_BOOTH_DIR)/wrong_%/refused: $(EQUIV_BOOTH_DIR)/wrong_%/in/ready
	@rm -f $@
	cd -P $(@D) && { $(EQUIV) wrong_$*.yaml > wrong_$*.out 2>&1; code=$$?; } && \
	  $(EQUIV_BOOTH_JOB) difference --name "booth wrong $*" --output wrong_$*.out \
	  --report wrong_$*.json --exit-code $$code
	@touch $@

# A product shape of the tile that the list lacks fails, so that no new one goes unproved.
.PHONY: equiv-booth equiv-booth-shapes
equiv-booth: equiv-booth-shapes \
  $(foreach shape,$(EQUIV_BOOTH_SHAPES),$(EQUIV_BOOTH_DIR)/negate_$(shape)/proved) \
  $(foreach shape,$(EQUIV_BOOTH_WRONG_SHAPES),$(EQUIV_BOOTH_DIR)/wrong_$(shape)/refused)

equiv-booth-shapes:
	$(EQUIV_BOOTH_JOB) shapes $(TILE_RTL) --expect $(EQUIV_BOOTH_SHAPES)
