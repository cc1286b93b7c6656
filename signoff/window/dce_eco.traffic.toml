include = "signoff/dce_eco.toml"
name = "dce_eco-traffic"

# The workload's raster traffic: from the core edge that takes the first beat
# (18,665.27 ns) to the edge that ends the last blank_valid cycle (21,820.55 ns)
[power]
from_ns = 18665.2
to_ns = 21820.6

# A partition would otherwise count with its own whole-workload run. These are
# the power_mw of dce_lane_eco-traffic and dce_x_eco-traffic on run 17's
# layouts (release 2.0's: 35.4448 and 75.4298 mW), and must be taken again
# whenever a partition changes.
macro_mw.dce_lane = 33.1057
macro_mw.dce_x = 75.3132

# Release 2.1's bound: at most 1% over release 2.0's 223.76 mW in this window.
[[goal]]
figure = "power_mw"
max = 226.0
