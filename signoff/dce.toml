include = "signoff/dce.limits.toml"
design = "designs/dce.json"

[files]
synth = "build/dce/synth.v"
def = "build/dce/final.def"
gds = "build/dce/final.gds"

# HARDENED PARTITIONS
[[macro]]
name = "dce_x"
lef = "build/dce_x/views/dce_x.lef"
gds = "build/dce_x/final.gds"
lib = { slow = "build/dce_x/views/dce_x_ss.lib", typical = "build/dce_x/views/dce_x_tt.lib", fast = "build/dce_x/views/dce_x_ff.lib" }

[[macro]]
name = "dce_lane"
lef = "build/dce_lane/views/dce_lane.lef"
gds = "build/dce_lane/final.gds"
lib = { slow = "build/dce_lane/views/dce_lane_ss.lib", typical = "build/dce_lane/views/dce_lane_tt.lib", fast = "build/dce_lane/views/dce_lane_ff.lib" }

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce.shift.sdc"]

# PORT BUDGETS
# Ports that the specification gives no budget keep the raster input and
# blanking output budgets, in both modes.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "both resets are asserted asynchronously, and each enters its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req_q*", "u_regs.access_ack_q*"]
reason = "the request and acknowledge of the register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write_q*", "u_ring_node.access_addr_q*", "u_ring_node.access_wdata_q*", "u_regs.access_rdata_q*", "u_regs.access_error_q*"]
reason = "held stable while the request or acknowledge is high, and read only after the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL passes the chain ports straight through"

# POWER
# Release 2.1's target: at least 20% under release 2.0's 108.0 mW on the same
# workload (the chip: this level with its partitions).
[[goal]]
figure = "power_mw"
max = 86.4
