# DESIGN
set macro_masters {dce_x dce_lane}
set block_views {}
# The partitions' views come from the base revision's build unless
# FLOW_PARTITION_BUILD names another revision's.
set partition_build [expr {[info exists ::env(FLOW_PARTITION_BUILD)] ? $::env(FLOW_PARTITION_BUILD) : "build"}]
foreach partition $macro_masters {
  set views [file join $partition_build $partition views]
  dict set block_views $partition lef [file join $views $partition.lef]
  foreach corner {ss tt ff} {
    dict set block_views $partition lib_$corner [file join $views ${partition}_$corner.lib]
  }
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set scan_chains {core_clk {0 1 2 3} ring_clk {4}}
set scan_heads {}
foreach chain {0 1 2 3} {
  dict set scan_heads $chain [list u_lane3 "scan_out\[$chain\]"]
}
# Only the first stage of each signal synchronizer stays out of the chains; the
# reset synchronizers have no scan twin and stay out by their master.
set scan_skip {*_sync.stage1_q*}

# FLOORPLAN
set core_size {477.954 193.59}
set core_margin 2.16
set south_band 28.08
set north_band 12.15
set end_gap 4.32
set lane_channel 10.08
set macro_halo 2.16
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.192

# PLACEMENT
set place_density 0.55
set setup_margin 10

# CLOCK
set clock_wire_layer M5
set clock_max_skew 30
set clock_cluster_size 24
set hold_margin 10
# Hold repair here repairs only ends below the margin. Padding ends that
# already met it put two to four delay cells on each of the 512 on-time bits
# into the output registers (2,624 of the 2,888 hold cells, leaving those ends
# at +45 to +65 ps), for no slack that any check asks for.
set hold_pad_met 0
# The long wires between the partitions carry no crosstalk buffering: nothing
# in the specification or sign-off bounds crosstalk, and those buffers (1,449
# at placement and 5,910 at global route) took 50 ps of setup at global route.
# Slew, capacitance and fanout repair stay as they are.
set noise_repair 0
# Under coupling, the flat timing of all levels asks about 25 ps more hold at
# the ring input registers than the top's own view (the registers' hold time
# grows from about 14 to 33 ps at FF, run 12's record). The crosstalk repair
# therefore gives ring_clk 40 ps of hold uncertainty, the SDC's 8 and 32 more;
# delay at these inputs costs nothing at the ring clock's 10 ns period.
set xtalk_hold_uncertainty {ring_clk 40}
# Those hold cells can stand at the ring input pins, 90 um from their
# register (run 16: an HB1xp67 drove u_ring_node.line1_data_q[5]/D at 277 ps
# of slew by the flow's extraction and 343 ps by sign-off's, against 320).
# Each round therefore repairs slew after hold, with a quarter of the limit
# in hand.
set xtalk_slew_margin 25
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_balance_buffer BUFx2_ASAP7_75t_SL
set clock_pin_step 15

# ROUTING
set signal_layers M2-M7
set route_adjustment 0.25
set clock_layers M4-M7
