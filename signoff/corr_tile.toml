include = "signoff/corr_tile.limits.toml"
design = "designs/corr_tile.json"

# The build folder, which -D build=FOLDER points at another copy
[vars]
build = "build"

[files]
synth = "$build/corr_tile/synth/corr_tile.v"
def = "$build/corr_tile/eco_1_2/6_final.def"
gds = "$build/corr_tile/eco_1_2/6_final.gds"

# ECO
# Release 1.2 repairs the timing of release 1.1's tile route, which the
# frozen sources rebuild.
[frozen]
start = "$build/corr_tile/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = [
    "_30132_", "_31820_", "rebuffer1182", "u_dump_unit.state[0]$_SDFFE_PP0P_",
    "u_replica_gen.g_generator[1].u_code_gen.phase[2]$_DFFE_PP_",
    "eco_1_2_skewbuf_0", "eco_1_2_skewbuf_1", "eco_1_2_skewbuf_2",
    "u_dump_unit.bin_new[24]$_DFFE_PP_", "u_dump_unit.bin_new[25]$_DFFE_PP_",
    "u_dump_unit.bin_new[26]$_DFFE_PP_", "u_dump_unit.bin_new[27]$_DFFE_PP_"
]
reason = "five cells that the repair made larger did not fit where they stood and moved by up to 0.22 um along their row; the top four bits of u_dump_unit.bin_new are clocked through buffers of their own (eco_1_2_skewbuf_0 to 2) for useful skew on the power-bin adder; the ECO stage's reports/7_eco_changes.rpt lists every change"

[[mode]]
name = "func"
sdc = ["constraints/corr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_tile_shift.sdc"]

# PORT BUDGETS
# The tile's share of each path across its pins (doc/plan.rst, Tile port budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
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
