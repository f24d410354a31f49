include = "signoff/corr_tile_1ghz.limits.toml"
design = "designs/corr_tile_1ghz.json"

# The build folder, which -D build=FOLDER points at another copy
[vars]
build = "build"

[files]
synth = "$build/corr_tile/synth/corr_tile.v"
def = "$build/corr_tile/pnr/6_final.def"
gds = "$build/corr_tile/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_tile_func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_tile_shift.sdc"]

# PORT BUDGETS
# The tile's share of each path across its pins at 1 GHz (doc/plan.rst, Tile port budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# The top's buffer SRAMs, which the tile's bench builds with the rest of the RTL
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

# POWER
# The workload fills the buffer with a fast sample clock and then runs every
# clock at its own period; power is taken from there on.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
