# The top of the ECO revision: the base top's database, unchanged, with the
# partitions of ECO 1 (dce_lane) and ECO 2 (dce_x), whose views and layouts it
# reads, merged into its GDS again.
include = "signoff/dce.limits.toml"
design = "$eco/tree/designs/dce.json"

[vars]
eco = "build/eco"

[files]
synth = "build/dce/synth.v"
def = "$eco/dce/final.def"
gds = "$eco/dce/final.gds"

# HARDENED PARTITIONS
[[macro]]
name = "dce_x"
lef = "$eco/dce_x/views/dce_x.lef"
gds = "$eco/dce_x/final.gds"
lib = { slow = "$eco/dce_x/views/dce_x_ss.lib", typical = "$eco/dce_x/views/dce_x_tt.lib", fast = "$eco/dce_x/views/dce_x_ff.lib" }

[[macro]]
name = "dce_lane"
lef = "$eco/dce_lane/views/dce_lane.lef"
gds = "$eco/dce_lane/final.gds"
lib = { slow = "$eco/dce_lane/views/dce_lane_ss.lib", typical = "$eco/dce_lane/views/dce_lane_tt.lib", fast = "$eco/dce_lane/views/dce_lane_ff.lib" }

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

# FROZEN
# The top's own database is the base's: make copies its DEF and netlist
# unchanged. The frozen check refuses that copy as its own start, so the base
# netlist is the start, and the ports and clock tree are kept. Its netlist
# kind is not: read from the base netlist, the scan_out ports' assigns stand
# as nets of their own, which the DEF joins (6 differences at scan_out[0..4]
# when the copy is compared with the base netlist).
[frozen]
start = "build/dce/final.v"
keep = ["ports", "clock_tree"]
reason = "the ECOs change the partitions alone; the top's database is the base's, copied"

# POWER
# Release 2.1's target: at least 20% under release 2.0's 108.0 mW on the same
# workload (the chip: this level with its partitions).
[[goal]]
figure = "power_mw"
max = 86.4
