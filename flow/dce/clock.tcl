clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# Partition clock pins
# X stands nearer the clock pin than the lanes, so its branch is delayed to the
# lanes' mean arrival. The tree inside X is longer than a lane's, which its pin
# makes up for by arriving that much earlier, as the views give it.
set lane_clocks {}
foreach lane [lsort -dictionary [macro_instances dce_lane]] {
  lappend lane_clocks $lane/core_clk
}
set inner_difference [expr {[view_clock_latency dce_x core_clk] - [view_clock_latency dce_lane core_clk]}]
balance_clock_pin u_x/core_clk $lane_clocks $clock_balance_buffer 6 $inner_difference
detailed_placement
