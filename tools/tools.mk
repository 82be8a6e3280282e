# SYNTHESIS
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 4
SYNTH = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl
SYNTH_SCRIPT = tools/synth.tcl

# RTL CHECKS
CELL_MODELS = tb/cells/icg_cell_model.sv tb/cells/inv_cell_model.sv tb/cells/nand2_cell_model.sv models/fakeregfile_128x64.v
LINT = gatesyn lint $(addprefix --ours ,$(CELL_MODELS))

# PLACE AND ROUTE
PNR = laypnr -exit -no_init -threads 4
LAYOUT_HOOKS = tools/layout.tcl

# SIMULATION
SIM_THREADS ?= 4
SIM = poppy sim --build-threads $(SIM_THREADS)

# EQUIVALENCE
EQUIV = eqcheck --config

# OWN CHECKS
# The four-state reset run, and the bench runs that write activity for power.
XCHECK_SIM = $(SIM) --timescale {timescale} --seed 1 --top dpc_xcheck_tb -f {files}
XCHECK_SIM_GATES = $(XCHECK_SIM) -nospecify
POWER_SIM = $(SIM) --timescale {timescale} --seed 1 --threads $(SIM_THREADS) --top dpc_tb -f {files} {plusargs}
POWER_SIM_ACTIVITY = $(POWER_SIM) +vcd_arrays --activity {activity} --activity-from {from_ps}
