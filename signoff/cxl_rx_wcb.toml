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

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "every req_* format ends at bit 115, and bits 127:116 are zero (interface specification, east edge)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register map repeats every 4 KiB, so only ahb_haddr[11:0] is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every transfer is taken as a single access whatever its burst and protection, and IDLE and BUSY (htrans[1] low) get the same zero-wait OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "register writes take ahb_hwdata[15:0] only, the widest writable field"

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
