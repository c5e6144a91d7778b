include = "signoff/mlw.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mlw/synth/mlw.v"
def = "build/mlw/final/mlw.def"
gds = "build/mlw/final/mlw.gds"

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
