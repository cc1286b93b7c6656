set detached [detach_macro_clocks {clk rclk wclk}]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

attach_macro_clocks $detached $clock_macro_buffer $clock_macro_gate
detailed_placement
tune_macro_clocks $detached $clock_balance_buffer 8 $macro_clock_lead
detailed_placement
