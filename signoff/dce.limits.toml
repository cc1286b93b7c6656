kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "raster_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "blank_*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_ontimes_per_cycle"
min = 64

# Outline at RTL freeze: the partitions, bands and channels give a die of
# 482.3 x 197.9 um (2.44:1).
[[goal]]
figure = "die_area_um2"
max = 96000
