include = "signoff/dce_x.limits.toml"
design = "designs/dce_x.json"

[files]
synth = "build/dce_x/synth.v"
def = "build/dce_x/final.def"
gds = "build/dce_x/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The testbench runs X where it stands, beside the lanes and their status RAMs.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dce_x.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dce_x.shift.sdc"]

# PORT BUDGETS
# Partition budgets from the mean clock arrival at the registers, the same in
# both modes. The raster entry comes first, as it differs from the rest.
[[timing.port]]
name = "raster_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.740]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# POWER
# Release 2.1's target: under release 2.0's 36.77 mW on the same workload.
[[goal]]
figure = "power_mw"
max = 36.77
