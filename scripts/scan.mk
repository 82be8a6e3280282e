# SCAN SHIFT
# A pseudo-random pattern through every chain of the last netlists of the
# flow. The top runs with the tile netlist in each of its twelve tiles.
SCAN_TILE_NETLIST ?= $(BUILD)/dpc_tile/layout/dpc_tile.v
SCAN_TOP_NETLIST ?= $(BUILD)/dpc_top/layout/dpc_top.v
SCAN_TILE_REPORT ?= $(BUILD)/dpc_tile/layout/reports/scan_chains.txt
SCAN_TOP_REPORT ?= $(BUILD)/dpc_top/layout/reports/scan_chains.txt
SCAN_OUT ?= $(BUILD)/scan
SCAN_TIMEOUT ?= 300
SCAN_TILE_CHAINS := 16
SCAN_TOP_CHAINS := 4
SCAN_TILES := 12
SCAN_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: check-scan check-scan-tile check-scan-top check-scan-top-idle check-scan-top-swath
check-scan: check-scan-tile check-scan-top check-scan-top-idle check-scan-top-swath

check-scan-tile: $(SCAN_TILE_NETLIST) $(SCAN_TILE_REPORT)
	tclsh scripts/check_scan_shift.tcl -level dpc_tile -sim '$(SCAN_SIM)' -top dpc_tile_scan_tb \
	  -kit_models '$(SCAN_KIT_MODELS)' -netlists '$(SCAN_TILE_NETLIST)' \
	  -harness 'tests/scan/scan_shift_check.sv tests/scan/dpc_tile_scan_tb.sv' \
	  -report $(SCAN_TILE_REPORT) -chains $(SCAN_TILE_CHAINS) \
	  -timeout $(SCAN_TIMEOUT) -out $(SCAN_OUT)/dpc_tile

SCAN_TOP_RUN = tclsh scripts/check_scan_shift.tcl -level dpc_top -sim '$(SCAN_SIM)' -top dpc_top_scan_tb \
  -kit_models '$(SCAN_KIT_MODELS)' -models models/fakeregfile_128x64.v \
  -netlists '$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)' \
  -harness 'tests/scan/scan_shift_check.sv tests/scan/dpc_top_scan_tb.sv' \
  -report $(SCAN_TOP_REPORT) -chains $(SCAN_TOP_CHAINS) \
  -tile_report $(SCAN_TILE_REPORT) -tile_chains $(SCAN_TILE_CHAINS) -tiles $(SCAN_TILES) \
  -timeout $(SCAN_TIMEOUT)

check-scan-top: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_TILE_REPORT)
	$(SCAN_TOP_RUN) -out $(SCAN_OUT)/dpc_top

# The same after both resets and 2 us of idle in func mode, when every clock
# gate's own enable is low and only scan_mode opens it.
check-scan-top-idle: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_TILE_REPORT)
	$(SCAN_TOP_RUN) -plusargs +idle_ns=2000 -out $(SCAN_OUT)/dpc_top_idle

# The same after a swath of one band and 2 us of idle, so that the enables
# fall through the sequencer's own logic at the swath's end.
check-scan-top-swath: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_TOP_REPORT) $(SCAN_TILE_REPORT)
	$(SCAN_TOP_RUN) -plusargs '+swath_bands=1 +idle_ns=2000' -out $(SCAN_OUT)/dpc_top_swath
