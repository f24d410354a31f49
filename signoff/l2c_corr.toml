include = "signoff/l2c_corr.limits.toml"
design = "designs/l2c_corr.json"

# The build folder, which -D build=FOLDER points at another copy
[vars]
build = "build"

[files]
synth = "$build/l2c_corr/synth/l2c_corr.v"
def = "$build/l2c_corr/pnr/6_final.def"
gds = "$build/l2c_corr/pnr/6_final.gds"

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

# The tile's level comes from its own 900 MHz run.
[[macro]]
name = "corr_tile"
report = "$build/signoff/corr_tile/report.json"
lef = "$build/corr_tile/views/corr_tile.lef"
gds = "$build/corr_tile/pnr/6_final.gds"
lib = { slow = "$build/corr_tile/views/corr_tile_ss.lib", typical = "$build/corr_tile/views/corr_tile_tt.lib", fast = "$build/corr_tile/views/corr_tile_ff.lib" }

# POWER
# Every clock runs at its own period from reset on. The workload fills the 64
# buffer words that its windows replay, and then all four tiles search and
# track while samples arrive at 4.092 Msps. The window is that steady part,
# which the run prints as steady_start_ns and steady_end_ns.
[power]
workload = "test=workload +nominal +fill_words=64"
from_ns = 250600
to_ns = 276548

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# FAULTS
# The reverse of the fix puts back release 1.0's SMP_OVERFLOW, which the
# bench's FIFO-loss case must find wrong.
[[fault]]
patch = "tests/cases/faults/release_1_0_overflow.patch"
fails = "bench:run/test=resets"

# Release 1.2.1's FLL error, without the common shift of dot and cross, gives
# other FLL fields than the tracking case file of release 2.0.
[[fault]]
patch = "tests/cases/faults/release_1_2_1_fll.patch"
fails = "bench:run/test=model_trk"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_buf_writer.rd_gray", "u_reg_bus.ack", "u_ring_if.req", "u_smp_front.wr_gray"]
reason = "Gray-coded sample FIFO pointers and the ring request and acknowledge levels, each published from a register of its own domain and taken through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_front.drop_gray"]
reason = "Gray count of FIFO entries lost in the sample domain, one bit changing at each step, published from a register of that domain and taken through two flops into SMP_OVERFLOW"

[[crossing]]
scheme = "synchroniser"
from = ["u_buf_writer.u_rst.req", "u_buf_writer.u_rst.ack", "u_reg_bus.u_rst.req", "u_reg_bus.u_rst.ack",
        "u_ring_if.u_rst.req", "u_ring_if.u_rst.ack", "u_smp_front.u_rst.req", "u_smp_front.u_rst.ack"]
reason = "reset request and acknowledge levels of the four-phase reset handshake between the halves of each crossing, taken through two flops on the other side"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_smp_n"]
reason = "each reset port asserts its own domain at once and is released through a two-flop bridge there. It also clears the synchronizers of its own domain other than those of the reset requests, sets its handshake request flops and clears its acknowledge flops, and reaches no flop of another domain"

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
to = ["u_buf_writer.g_slot[*].slot_data"]
reason = "FIFO entries written in the sample domain and read only when the synchronized Gray write pointer shows them"
