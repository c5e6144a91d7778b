include = "signoff/mlw_v3.limits.toml"
name = "mlw_v3"
design = "v3/design.json"
patience = 3

# a trial layout of release 3.0 can be judged from a folder of its own (-D build=...)
[vars]
build = "build/mlw_v3"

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
to = ["u_regs.u_ahb.ahb_hrdata", "u_regs.u_ahb.ahb_hreadyout", "u_regs.u_ahb.ahb_hresp", "u_regs.u_ahb.state"]
reason = "the response is held stable from the acknowledge toggle and is taken at the second fabric_clk edge after the synchronized toggle, at least 5 ns later"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells SEQ from NONSEQ transfers, which a slave that treats every transfer alike does not need"

# feed points standing in for the bumps: each rail on a 50 um pitch, set on the crossings of
# its own M8 and M9 straps, as printed by make power-sources
[power]
sources.VDD = [
  ["M9", 5.130, 26.730], ["M9", 5.130, 75.330], ["M9", 5.130, 123.930], ["M9", 5.130, 177.930], ["M9", 5.130, 226.530],
  ["M9", 53.730, 26.730], ["M9", 53.730, 75.330], ["M9", 53.730, 123.930], ["M9", 53.730, 177.930], ["M9", 53.730, 226.530],
  ["M9", 102.330, 26.730], ["M9", 102.330, 75.330], ["M9", 102.330, 123.930], ["M9", 102.330, 177.930], ["M9", 102.330, 226.530],
  ["M9", 156.330, 26.730], ["M9", 156.330, 75.330], ["M9", 156.330, 123.930], ["M9", 156.330, 177.930], ["M9", 156.330, 226.530],
]
sources.VSS = [
  ["M9", 29.430, 24.030], ["M9", 29.430, 78.030], ["M9", 29.430, 126.630], ["M9", 29.430, 175.230], ["M9", 29.430, 223.830],
  ["M9", 78.030, 24.030], ["M9", 78.030, 78.030], ["M9", 78.030, 126.630], ["M9", 78.030, 175.230], ["M9", 78.030, 223.830],
  ["M9", 126.630, 24.030], ["M9", 126.630, 78.030], ["M9", 126.630, 126.630], ["M9", 126.630, 175.230], ["M9", 126.630, 223.830],
]

# release 3.0 takes release 2.1's place in the chip and against the PHY: a new layout in the same outline,
# with the same ports, pins and pin order
[frozen]
start = "build/mlw_v21/final/mlw.def"
keep = ["ports", "pins", "pin_order", "outline"]
