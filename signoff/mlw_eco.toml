include = "signoff/mlw.limits.toml"
name = "mlw_eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/mlw/eco_synth/mlw.v"
def = "build/mlw/eco_function/mlw.def"
gds = "build/mlw/eco_function/mlw.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlw_func.sdc"]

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
reason = "the response is held stable from before the acknowledge toggle and is taken after the synchronized toggle"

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


# the release's final layout is the start; the ECO may add cells and route nets again, and may take out
# only the gates listed here, while every released cell keeps its place and the clock trees keep
# their cells and sinks but for the new flops
[frozen]
start = "build/mlw/final/mlw.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.u_core.drop_count*", "u_commit.completion_drop*",
  "_044443_", "_045834_", "_045840_", "_045843_", "_045846_", "_045847_", "_045849_", "_045850_",
  "_045854_", "_045855_", "_045856_", "_045857_", "_045859_", "_045867_", "_045869_", "_045871_",
  "_045876_", "_045933_", "_045934_", "_045935_", "_045936_", "_045937_", "_045938_", "_045939_",
  "_045940_", "_045941_", "_045942_", "_045943_", "_045944_", "_045945_", "_045946_", "_045947_",
  "_045948_", "_045949_", "_051950_", "_051951_", "_051952_", "_051953_", "_051954_", "_051955_",
  "_052044_", "_052045_", "_052047_", "_052048_", "_062551_", "_062552_", "_062556_", "_062558_",
  "_062568_", "_062570_", "_062575_", "_062576_", "_062577_", "_062587_", "_062591_", "_062592_",
  "_062593_", "_062600_", "_062601_", "_062602_", "_062607_", "_062609_", "_062612_", "_062614_",
  "_062615_", "_062618_", "_062620_", "_062621_", "_062630_", "_062631_", "_062632_", "_062633_",
  "_062634_", "_062637_", "_062639_", "_062640_", "_062645_", "_062647_", "_062648_", "_062653_",
  "_062654_", "_062659_", "_062660_", "_062662_", "_062663_", "_062664_", "_062671_", "_062672_",
  "_062673_", "_062674_", "_062677_", "_062678_", "_062681_", "_062687_", "_062690_", "_062691_",
  "_062692_", "_062695_", "_062696_", "_062699_", "_062701_", "_062705_", "_062706_", "_062710_",
  "_062713_", "_062714_", "_062715_", "_062716_", "_062720_", "_062723_", "_062724_", "_062726_",
  "_062727_", "_062732_", "_062734_", "_062735_", "_062736_", "_062737_", "_062742_", "_062743_",
  "_062744_", "_062745_", "_062746_", "_062748_", "_062749_", "_062751_", "_062752_", "_062753_",
  "_062754_", "_062757_", "_062759_", "_062760_", "_062769_", "_062770_", "_062771_", "_062773_",
  "_062774_", "_062778_", "_062781_", "_062782_", "_062783_", "_062784_", "_062785_", "_062787_",
  "_062788_", "_062789_", "_062792_", "_062793_", "_062796_", "_062798_", "_062801_", "_062802_",
  "_062806_", "_062807_", "_062808_", "_062809_", "_062812_", "_062813_", "_062814_", "_062819_",
  "_062824_", "_062825_", "_062826_", "_062827_", "_062829_", "_062831_", "_062832_", "_062833_",
  "_062834_", "_062835_", "_062836_", "_062837_", "_062841_", "_062842_", "_062844_", "_062846_",
  "_062849_", "_062852_", "_062853_", "_062854_", "_062855_", "_062858_", "_062859_", "_062860_",
  "_062861_", "_062862_", "_062863_", "_062864_", "_062865_", "_062866_", "_062867_", "_062868_",
  "_062869_", "_062870_", "_062871_", "_062872_", "_062874_", "_062876_", "_062877_", "_062878_",
  "_062879_", "_062883_", "_062884_", "_062887_", "_062889_", "_062890_", "_062891_", "_062892_",
  "_062893_", "_062894_", "_062895_", "_062897_", "_062898_", "_062899_", "_062900_", "_062901_",
  "_062902_", "_062903_", "_062904_", "_062905_", "_062906_", "_062907_", "_062908_", "_062909_",
  "_062910_", "_062911_", "_062912_", "_062913_", "_062914_", "_062915_", "_062916_", "_062917_",
  "_062918_", "_062919_", "_062920_", "_062921_", "_062922_", "_062923_", "_062924_", "_062925_",
  "_062926_", "_062927_", "_062928_", "_062929_", "_062931_", "_062932_", "_062933_", "_062934_",
  "_062935_", "_062936_", "_062937_", "_062938_", "_062939_", "_062940_", "_062941_", "_062942_",
  "_062943_", "_062944_", "_062945_", "_062946_", "_062947_", "_062948_", "_062949_", "_062950_",
  "_062951_", "_062952_", "_062953_", "_062954_", "_062955_", "_062956_", "_062958_", "_062959_",
  "_062960_", "_062961_", "_062962_", "_062963_", "_062964_", "_062965_", "_062966_", "_062967_",
  "_062969_", "_062970_", "_062971_", "_062972_", "_062973_", "_062974_", "_062975_", "_062976_",
  "_062977_", "_062978_", "_062979_", "_062980_", "_062981_", "_062982_", "_062983_", "_062984_",
  "_062985_", "_062986_", "_062987_", "_062988_", "_062989_", "_062990_", "_062991_", "_062992_",
  "_062993_", "_062994_", "_062995_", "_062996_", "_062997_", "_062998_", "_062999_", "_063000_",
  "_063001_", "_063002_", "_063003_", "_063004_", "_063005_", "_063006_", "_063007_", "_063008_",
  "_063009_", "_063010_", "_063011_", "_063012_", "_063013_", "_063014_", "_063015_", "_063016_",
  "_063017_", "_063018_", "_063019_", "_063021_", "_063022_", "_063023_", "_063024_", "_063025_",
  "_063026_", "_063027_", "_063028_", "_063029_", "_063030_", "_063031_", "_063032_", "_063033_",
  "_063034_", "_063035_", "_063036_", "_063038_", "_063041_", "_063042_", "_063043_", "_063044_",
  "_063045_", "_063046_", "_063047_", "_063048_", "_063049_", "_063050_", "_063051_", "_063052_",
  "_063053_", "_063054_", "_063055_", "_063056_", "_063057_", "_063058_", "_063059_", "_063060_",
  "_063061_", "_063062_", "_063063_", "_063064_", "_063065_", "_063066_", "_063067_", "_063069_",
  "_063070_", "_063071_", "_063072_", "_063073_", "_063075_", "_063076_", "_063077_", "_063078_",
  "_063079_", "_063080_", "_063081_", "_063082_", "_063083_", "_063084_", "_063085_", "_063086_",
  "_063087_", "_063088_", "_063089_", "_063090_", "_063091_", "_063092_", "_063093_", "_063094_",
  "_063095_", "_063096_", "_063097_", "_063098_", "_063099_", "_063100_", "_063101_", "_063102_",
  "_063103_", "_063104_", "_063105_", "_063106_", "_063107_", "_063108_", "_063109_", "_063110_",
  "_063111_", "_063112_", "_063113_", "_063114_", "_063115_", "_063116_", "_063117_", "_063118_",
  "_063119_", "_063120_", "_063121_", "_063122_", "_063123_", "_063124_", "_063125_", "_063126_",
  "_063127_", "_063128_", "_063129_", "_063130_", "_063131_", "_063132_", "_063133_", "_063134_",
  "_063135_", "_063136_", "_063137_", "_063138_", "_063139_", "_063140_", "_063141_", "_063142_",
  "_063143_", "_063144_", "_063145_", "_063146_", "_063147_", "_063148_", "_063149_", "_063150_",
  "_063151_", "_063152_", "_063153_", "_063154_", "_063155_", "_063156_", "_063157_", "_063158_",
  "_063159_", "_063160_", "_063161_", "_063162_", "_063163_", "_063164_", "_063165_", "_063166_",
  "_063167_", "_063168_", "_063169_", "_063170_", "_063171_", "_063172_", "_063173_", "_063174_",
  "_063175_", "_063176_", "_063177_", "_063178_", "_063179_", "_063180_", "_063181_", "_063182_",
  "_063183_", "_063184_", "_063185_", "_063186_", "_063187_", "_063188_", "_063189_", "_063190_",
  "_063191_", "_063192_", "_063193_", "_063194_", "_063195_", "_063196_", "_063197_", "_063198_",
  "_063199_", "_063200_", "_063201_", "_063202_", "_063203_", "_063204_", "_063205_", "_063206_",
  "_063207_", "_063208_", "_063209_", "_063210_", "_063211_", "_063212_", "_063213_", "_063214_",
  "_063215_", "_063216_", "_063217_", "_063218_", "_063219_", "_063220_", "_063221_", "_063222_",
  "_063223_", "_063224_", "_063225_", "_063226_", "_063227_", "_063228_", "_063229_", "_063230_",
  "_063231_", "_063232_", "_063233_", "_063234_", "_063235_", "_063236_", "_063237_", "_063238_",
  "_063239_", "_063241_", "_063242_", "_063243_", "_063244_", "_063245_", "_063246_", "_063247_",
  "_063248_", "_063249_", "_063250_", "_063251_", "_063252_", "_063253_", "_063254_", "_063255_",
  "_063256_", "_063257_", "_063258_", "_063259_", "_063260_", "_063261_", "_063262_", "_063263_",
  "_063264_", "_063265_", "_063266_", "_063267_", "_063268_", "_063269_", "_063270_", "_069757_",
  "_069763_", "_069764_", "_069767_", "_069768_", "_069769_", "_069770_", "_069771_", "_070413_",
  "_070414_", "_070415_", "_076155_", "_076188_", "rebuffer1561", "rebuffer2059", "rebuffer2061", "rebuffer3726",
  "rebuffer3893", "rebuffer3980", "rebuffer3981", "rebuffer4999", "rebuffer5327", "rebuffer5328",
]
reason = "The drop_count and completion_drop flops are the new registers of DROP_COUNT and join core_clk leaves that had room, so they are new clock-tree sinks. The listed gates and repair buffers fed only registers whose cones the ECO replaces and no longer drive anything: the AHB decode and read data that DROP_COUNT changes, and the CRC terms, whose released XOR trees the equivalence check cannot prove equal to the patched synthesis within its budget, so they are copied from it."

# size of the ECO, from the frozen check's figures, with some room over what make eco-function gives
# (1104 cells added, 598 removed, 3906 nets routed again); no released cell changes size, since the
# stage holds them all while it repairs
[[goal]]
figure = "cells_added"
max = 1220

[[goal]]
figure = "cells_removed"
max = 660

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4300
