include = "signoff/l2c_corr.limits.toml"
design = "design.json"

[files]
synth = "build/l2c_corr/synth/l2c_corr.v"
def = "build/l2c_corr/pnr/6_final.def"
gds = "build/l2c_corr/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2c_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_corr_shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The chains carry no data while scan_en is 0, but every port keeps a budget
# so that nothing is left unconstrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# SHIFT MODE PORTS
# Functional ports carry the test budget while the chains shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "corr_tile"
lef = "build/corr_tile/views/corr_tile.lef"
gds = "build/corr_tile/pnr/6_final.gds"
lib = { slow = "build/corr_tile/views/corr_tile_ss.lib", typical = "build/corr_tile/views/corr_tile_tt.lib", fast = "build/corr_tile/views/corr_tile_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
