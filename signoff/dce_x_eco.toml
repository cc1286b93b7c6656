# ECO 2 of X (the specification, Pass splitter, and ECO provisions), made on
# the base routed database by the ECO stage. X's locked limits hold as for the
# base; the ECO's own bars are goals on the frozen figures.
include = "signoff/dce_x.limits.toml"
design = "$eco/tree/designs/dce_x.json"

[vars]
eco = "build/eco"

[files]
synth = "$eco/dce_x/synth.v"
def = "$eco/dce_x/final.def"
gds = "$eco/dce_x/final.gds"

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

# FROZEN
# The base layout as signed off. The ECO changes the netlist of the remainder
# select alone, so the netlist and its logic are not kept; the rest is.
[frozen]
start = "build/dce_x/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "an ECO on the routed X: the clock tree, the placement of every base cell, the pins, their order and the outline stay as they were; new cells only fill free sites"

# The ECO's own bars on the frozen figures
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

# POWER
# Release 2.1's target: under release 2.0's 36.77 mW on the same workload.
[[goal]]
figure = "power_mw"
max = 36.77
