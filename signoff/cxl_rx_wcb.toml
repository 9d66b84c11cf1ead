# Top level
include = "signoff/cxl_rx_wcb.limits.toml"
design = "design.json"
patience = 3

# Run-time copies of the SRAM views without power groups, so that each
# instance counts exactly its power.macro_mw
[vars]
sram_views = "build/sram"

[files]
synth = "build/cxl_rx_wcb/1_synth.v"
odb = "build/cxl_rx_wcb/6_final.odb"
gds = "build/cxl_rx_wcb/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cxl_rx_wcb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cxl_rx_wcb.shift.sdc"]

# Every port in shift, at the scan data budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SRAMs with their own simulation models
[[macro]]
name = "fakeram7_256x256"
lib = "$sram_views/fakeram7_256x256.lib"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = "$sram_views/fakeregfile_64x64.lib"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
lib = "$sram_views/fakeregfile_32x46.lib"
model = ["sim/fakeregfile_32x46.sv"]

# Lane partition, hardened
[[macro]]
name = "rx_lane"
lef = "build/rx_lane/views/rx_lane.lef"
gds = "build/rx_lane/6_final.gds"
lib = { slow = "build/rx_lane/views/rx_lane_SS.lib", typical = "build/rx_lane/views/rx_lane_TT.lib", fast = "build/rx_lane/views/rx_lane_FF.lib" }

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request_reg", "u_ahb_bridge.acknowledge_reg", "u_ahb_bridge.u_core_reset_sync.plain_stage*"]
reason = "four-phase AHB handshake and the hclk view of core reset, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.request_write_reg", "u_ahb_bridge.request_address*", "u_ahb_bridge.request_data*"]
reason = "request fields, held from the request's rise until its acknowledgement"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.read_data*"]
reason = "register read data, held while the acknowledgement is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hrst_n"]
modes = ["func"]
reason = "asynchronous resets into their reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_core_reset_sync.plain_stage*"]
modes = ["func"]
reason = "the synchronized core reset asserts the hclk copy at once through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core_registers.cfg_prbs_en*"]
reason = "each lane synchronizes its PRBS enable into rx_clk itself, and the lane's own run checks that synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in carries nothing while scan_mode is low, and the lanes' chains shift only in shift mode"

[[crossing]]
scheme = "other"
from = ["rx_rst_n"]
modes = ["func"]
reason = "lane resets pass straight to the lanes, whose own reset synchronizers are judged at the lane's level"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are swapped in after the floorplan and stitched after global placement, and scan_out is tied low until then"

# Power of the workload
[power]
mode = "func"
workload = "test=workload"
