include = "signoff/dce_lane_eco.toml"
name = "dce_lane_eco-traffic"

# The workload's raster traffic: from the core edge that takes the first beat
# (18,665.27 ns) to the edge that ends the last blank_valid cycle (21,820.55 ns)
[power]
from_ns = 18665.2
to_ns = 21820.6
