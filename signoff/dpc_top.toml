include = "signoff/dpc_top.limits.toml"
design = "design.json"

[files]
synth = "build/dpc_top/synth/dpc_top.v"
def = "build/dpc_top/layout/dpc_top.def"
gds = "build/dpc_top/layout/dpc_top.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "dpc_tile"
lef = "build/dpc_tile/views/dpc_tile.lef"
gds = "build/dpc_tile/layout/dpc_tile.gds"
lib = { slow = "build/dpc_tile/views/dpc_tile_slow.lib", typical = "build/dpc_tile/views/dpc_tile_typical.lib", fast = "build/dpc_tile/views/dpc_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpc_top.capture.sdc"]

# TEST MODES
[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.020]

# PORT BUDGETS
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The other ports leave 1 ns of the 5 ns test period for the core reset's
# combinational gating of the handshake outputs.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside pins that assert asynchronously and release through dpc_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "in scan_mode the reset synchronizers pass the port straight through, and the tester drives the resets on the test clock"

# CORE TO APB
[[crossing]]
scheme = "synchroniser"
from = ["u_seq.start_ack*", "u_seq.swath_done*"]
reason = "START acknowledge and completion levels of the four-phase handshakes, each into a dpc_sync in the APB block"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.swath_running*"]
reason = "swath-running level into dpc_sync_norst, which apb_rst_n does not clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2*"]
reason = "the synchronized core reset, shown as STATUS.CORE_RESET through a dpc_sync"

# APB TO CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_req*", "u_apb.done_ack*"]
reason = "START request and completion acknowledge levels, each into a dpc_sync in the sequencer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.kernel_k0*", "u_apb.kernel_k1*", "u_apb.kernel_k2*", "u_apb.gain*", "u_apb.level*", "u_apb.passes*", "u_apb.bands*"]
reason = "configuration is written only while BUSY is 0 and sampled once by the sequencer when the synchronized START request is seen"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so the byte address bits are not decoded, and no register is wider than 24 bits"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_tile_in*", "scan_tile_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 4 top chains stitched by location after placement, and until then the RTL ties scan_out low and passes the tile chains through"
