include = "signoff/mlw_v4.limits.toml"
name = "mlw_v41"
design = "v41/design.json"
patience = 3

# a trial layout of release 4.1 can be judged from a folder of its own (-D build=...)
[vars]
build = "build/mlw_v41"

[files]
synth = "$build/synth/mlw.v"
def = "$build/final/mlw.def"
gds = "$build/final/mlw.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlw_v3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlw_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.sv"]

# scan ports keep the shift budget in the functional mode too
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["phy_link_up"]
reason = "the PHY's link status is an asynchronous level"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage*", "u_regs.u_core_ready_sync.stage*", "u_rx_lane0.u_lane_reset_sync.stage*", "u_rx_lane1.u_lane_reset_sync.stage*"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer in each domain that it clears"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n"]
to = ["u_regs.u_fabric_reset_sync.stage*", "u_regs.u_fabric_ready_sync.stage*"]
reason = "the fabric reset is asserted asynchronously and released through a two-stage synchronizer in each domain that it clears"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_rx_lane0.u_fifo.write_binary", "u_rx_lane0.u_fifo.write_gray", "u_rx_lane1.u_fifo.write_binary", "u_rx_lane1.u_fifo.write_gray"]
reason = "the lane's reset synchronizer asserts asynchronously into the write pointers' synchronous reset; only the assertion is unsynchronized, the pointers go to zero on that edge or the next, and the read side stays empty until the release has come back through u_write_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane0.u_lane_reset_sync.stage2", "u_rx_lane1.u_lane_reset_sync.stage2", "core_rst_n"]
to = ["u_rx_lane0.u_fifo.u_write_reset_sync.stage1", "u_rx_lane1.u_fifo.u_write_reset_sync.stage1"]
reason = "the write side's reset release is synchronized back into core_clk before the read side leaves reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane0.u_fifo.write_gray", "u_rx_lane1.u_fifo.write_gray", "u_rx_lane0.u_fifo.read_gray", "u_rx_lane1.u_fifo.read_gray"]
reason = "Gray-coded pointers of the RX crossing FIFOs, bounded to one destination cycle by set_max_delay"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.request_toggle", "u_regs.u_core.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane0.u_fifo.storage", "u_rx_lane1.u_fifo.storage"]
to = ["u_commit.pop_data"]
reason = "FIFO words are read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.request_write", "u_regs.u_ahb.request_wdata", "u_regs.u_ahb.request_register", "u_regs.u_ahb.request_queue"]
to = ["u_regs.u_core.access_*"]
reason = "the request word is held stable from before the request toggle until the acknowledge returns, and is taken after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.response_error", "u_regs.u_core.response_data"]
to = ["u_regs.u_ahb.ahb_hrdata", "u_regs.u_ahb.hreadyout", "u_regs.u_ahb.ahb_hresp", "u_regs.u_ahb.state"]
reason = "the response is held stable from the acknowledge toggle and is taken at the second fabric_clk edge after the synchronized toggle, at least 5 ns later"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["gen_tx*", "u_commit.*", "u_framer.*", "u_ingress.*", "u_packer.*", "u_queue_table.*", "u_regs.u_core.*", "u_rx_lane0.u_fifo.*", "u_rx_lane1.u_fifo.*"]
reason = "a path in structure only: synthesis maps the scan bypass of u_core_reset_sync to one OA222 with a consensus term, (!scan_mode | !core_rst_n) & (scan_mode | stage2_n) & (!core_rst_n | stage2_n), which with scan_mode at 0 equals stage2_n whatever core_rst_n is; the core domain's registers take the reset from the synchronizer's second flop, which changes only at core_clk edges"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ transfers, which a slave that treats every transfer alike does not need"

# feed points standing in for the bumps: each rail on a 50 um pitch, set on the crossings of
# its own M8 and M9 straps, as printed by make v4-power-sources
[power]
sources.VDD = [
  ["M9", 10.530, 10.530], ["M9", 10.530, 59.130], ["M9", 10.530, 113.130], ["M9", 10.530, 161.730], ["M9", 10.530, 210.330], ["M9", 10.530, 258.930],
  ["M9", 59.130, 10.530], ["M9", 59.130, 59.130], ["M9", 59.130, 113.130], ["M9", 59.130, 161.730], ["M9", 59.130, 210.330], ["M9", 59.130, 258.930],
  ["M9", 107.730, 10.530], ["M9", 107.730, 59.130], ["M9", 107.730, 113.130], ["M9", 107.730, 161.730], ["M9", 107.730, 210.330], ["M9", 107.730, 258.930],
  ["M9", 161.730, 10.530], ["M9", 161.730, 59.130], ["M9", 161.730, 113.130], ["M9", 161.730, 161.730], ["M9", 161.730, 210.330], ["M9", 161.730, 258.930],
]
sources.VSS = [
  ["M9", 34.830, 13.230], ["M9", 34.830, 61.830], ["M9", 34.830, 110.430], ["M9", 34.830, 159.030], ["M9", 34.830, 213.030], ["M9", 34.830, 261.630],
  ["M9", 83.430, 13.230], ["M9", 83.430, 61.830], ["M9", 83.430, 110.430], ["M9", 83.430, 159.030], ["M9", 83.430, 213.030], ["M9", 83.430, 261.630],
  ["M9", 137.430, 13.230], ["M9", 137.430, 61.830], ["M9", 137.430, 110.430], ["M9", 137.430, 159.030], ["M9", 137.430, 213.030], ["M9", 137.430, 261.630],
]

# release 4.1 mends release 4.0's RTL on a new layout in release 4.0's outline, and keeps its ports,
# pins and pin order
[frozen]
start = "build/mlw_v4/final/mlw.def"
keep = ["ports", "pins", "pin_order", "outline"]
