include = "signoff/dpc_tile.limits.toml"
design = "designs/dpc_tile.json"

[files]
synth = "build/dpc_tile/synth/dpc_tile.v"
def = "build/dpc_tile_vt/layout/dpc_tile.def"
gds = "build/dpc_tile_vt/layout/dpc_tile.gds"

# THRESHOLD SWAP
# Release 1.4 changes only the threshold flavour of cells in release 1.3's
# routed tile, each to a cell of the same footprint, so every wire and via
# must stay as it was.
[frozen]
start = "build/dpc_tile/layout/dpc_tile.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the leakage recovery of release 1.4 swaps SLVT cells to LVT and LVT to RVT where timing allows, in place and with the same pins, and the layers are every routing and cut layer of the ASAP7 technology LEF"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Release 1.3's tile gave 13.700139 mW and 0.0728177 mW of leakage at the
# workload in the sign-off run of release_04. The swap must not raise the
# power and must lower the leakage.
[[goal]]
figure = "power_mw"
max = 13.70014

[[goal]]
figure = "leakage_power_mw"
max = 0.07281

[[extra_bench]]
top = "dpc_tile_tb"
files = [
  "rtl/dpc_pkg.sv",
  "rtl/dpc_clock_gate.sv",
  "rtl/dpc_tile_booth.sv",
  "rtl/dpc_tile_product.sv",
  "rtl/dpc_tile_update.sv",
  "rtl/dpc_tile_halo.sv",
  "rtl/dpc_tile_lane.sv",
  "rtl/dpc_tile_linebuf.sv",
  "rtl/dpc_tile_write.sv",
  "rtl/dpc_tile.sv",
  "tb/dpc_model_pkg.sv",
  "tests/tile/dpc_tile_tb.sv"
]
plusargs = ["+seed=1 +bursts=200", "+seed=2 +bursts=200"]

# The tile is tested where it stands in the top's bench, which holds the banks.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/dpc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_tile.shift.sdc"]

# PORT BUDGETS
# Derived from the top's spine timing in the specification's Port budgets.
[[timing.port]]
name = ["rd_a*", "rd_b*", "halo_lo*", "halo_hi*", "job_*", "cfg_*"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["clk_en", "core_rst_n"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["wr_valid", "wr_a*", "wr_b*"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["halo_hi[15]", "halo_hi[31]", "halo_lo[15]", "halo_lo[31]"]
reason = "the target bits of the two halo pixels in each halo word; halo pixels are updated and filtered but never written here, and only a written pixel's residue needs its target bit"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after placement, and until then the RTL ties scan_out low"
