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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_buf_writer.u_rd_publish.q", "u_reg_bus.u_ack_publish.q", "u_ring_if.u_req_publish.q", "u_smp_front.u_wr_publish.q"]
reason = "Gray-coded sample FIFO pointers and the ring request and acknowledge levels, each published from a register of its own domain and taken through two flops"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n"]
to = ["u_smp_front.u_wr_publish.stage1"]
reason = "the write pointer's publish register takes an asynchronous clear from both domains' reset ports, so both halves of the sample FIFO clear together even with one clock stopped; it is not a reset synchronizer, and its output crosses through the core side's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_smp_n"]
reason = "each reset port asserts its domain at once and is released through a two-flop bridge, and clears the crossing flops of its crossings"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.result"]
to = ["u_ring_if.result"]
reason = "read data held in the core domain until the acknowledge, which the ring side takes through its synchronizer before it captures the word"

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.hs_write", "u_ring_if.hs_wdata", "u_ring_if.hs_addr"]
to = ["u_reg_bus.write_q", "u_reg_bus.data_q", "u_reg_bus.addr_q"]
reason = "request fields held in the ring domain while the request level is up; the core captures them once that level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_smp_front.g_entry[*].entry"]
to = ["u_buf_writer.g_slot[*].slot_data", "u_buf_writer.overflow"]
reason = "FIFO entries written in the sample domain and read only when the synchronized Gray write pointer shows them"
