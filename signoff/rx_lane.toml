# Lane partition
include = "signoff/rx_lane.limits.toml"
design = "designs/rx_lane.json"

[files]
synth = "build/rx_lane/1_synth.v"
odb = "build/rx_lane/6_final.odb"
gds = "build/rx_lane/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rx_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_lane.shift.sdc"]

# Core side, leaving the lane 0.4 ns of each cycle across its east edge
[[timing.port]]
name = ["core_rst_n", "deskew_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Configuration, which also crosses into rx_clk within the 0.8 ns bound
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.3]

# PIPE capture registers, on their own early branch of rx_clk
[[timing.offset]]
name = ["u_capture.raw_*"]
reason = "the PHY launches on the rx_clk edge at the pin with no minimum delay, so the capture registers are clocked from a buffer right after the clock multiplexer, about 140 ps ahead of the tree, to keep the hold delay on the PIPE bits small"

# Every port in shift, at the scan data budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# SRAMs of the top, for the bench that tests the lane where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# Lane bench, which checks the marks and arrival counts at the lane's own ports
[[extra_bench]]
top = "rx_lane_tb"
files = ["tb/rx_lane_tb.sv"]
plusargs = ["+test=stream +offset_ppm=5600", "+test=stream +offset_ppm=-5600",
            "+test=rx_resets +offset_ppm=5600", "+test=rx_resets +offset_ppm=-5600 +seed=2"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.u_write_control.u_pointer.gray*", "u_elastic_buffer.u_read_control.u_pointer.gray*",
        "u_elastic_buffer.u_write_control.u_pointer.offset[5]_reg", "u_elastic_buffer.u_read_control.u_pointer.offset[5]_reg"]
reason = "elastic-buffer pointers in Gray code, one two-flop synchronizer a bit; at 32 entries the Gray count's top bit equals the binary offset's top bit, and synthesis keeps one register for both, named offset[5]"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.u_write_control.u_handshake.request*", "u_elastic_buffer.u_write_control.u_handshake.zero*",
        "u_elastic_buffer.u_read_control.u_handshake.request*", "u_elastic_buffer.u_read_control.u_handshake.zero*"]
reason = "reset handshake levels of the elastic buffer, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_aligner.locked*", "u_prbs.transfer_request*", "u_status.transfer_ack*"]
reason = "block lock and the PRBS count handshake, levels through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_lane", "cfg_prbs_en"]
to = ["u_prbs.u_enable_sync.stage[0]*", "u_descrambler.lane_sync*"]
modes = ["func"]
reason = "quasi-static configuration from core_clk, synchronized into rx_clk bit by bit"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.storage*"]
reason = "elastic-buffer rows, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_prbs.transfer_count*"]
reason = "PRBS error count, held until its request toggle has been acknowledged"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "asynchronous lane reset into its reset synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells are swapped in after the floorplan and stitched after global placement, and scan_out is tied low until then"

# Power at the top's workload
[power]
mode = "func"
workload = "test=workload"
