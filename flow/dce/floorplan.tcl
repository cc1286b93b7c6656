lassign [core_box] core_left core_bottom core_right core_top
set block_bottom [expr {$core_bottom + $south_band}]

# Partitions
# X stands at the west end on the south band, the lanes east of it in a row.
place_block u_x [expr {$core_left + $end_gap}] $block_bottom
set x [expr {$core_left + $end_gap + [lindex [master_size dce_x] 0] + $lane_channel}]
set lane_width [lindex [master_size dce_lane] 0]
set lane_spans {}
foreach lane [lsort -dictionary [macro_instances dce_lane]] {
  place_block $lane $x $block_bottom
  lappend lane_spans $x [expr {$x + $lane_width}]
  set x [expr {$x + $lane_width + $lane_channel}]
}

# Ring node, registers and resets
# They are held above X, or they follow their many wires to the share stages
# into the south band, whose tracks the share bus needs. The second reset
# stages stay free to stand near the partitions that they feed.
lassign [master_size dce_x] x_width x_height
set control_left $core_left
set control_bottom [expr {$block_bottom + $x_height + $macro_halo}]
set control_right [expr {$core_left + $end_gap + $x_width}]
set control_top [expr {$core_top - $north_band}]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set control [odb::dbRegion_create $block control]
$control setRegionType INCLUSIVE
odb::dbBox_create $control [expr {round($control_left * $unit)}] [expr {round($control_bottom * $unit)}] \
  [expr {round($control_right * $unit)}] [expr {round($control_top * $unit)}]
foreach cell [get_cells {u_ring_node.* u_regs.* u_reset.*}] {
  if {![string match {u_reset.*_stage2_n*} [get_full_name $cell]]} {
    $control addInst [sta::sta_to_db_inst $cell]
  }
}
puts "floorplan: [llength [$control getRegionInsts]] cells of the ring node, registers and resets above X"

# Core size
# The core is set from the partitions' sizes with the bands and gaps; a
# partition that grows must grow the core too.
set needed_width [expr {$x - $lane_channel + $end_gap - $core_left}]
set needed_height [expr {$south_band + [lindex [master_size dce_lane] 1] + $north_band}]
if {$needed_width > $core_right - $core_left + 0.06 || $needed_height > $core_top - $core_bottom + 0.01} {
  error "the partitions need a core of $needed_width x $needed_height um"
}

# Pins
# Position k of the blanking bus stands above the lane that computes it.
set_io_pin_constraint -pin_names [get_ports {ring_* core_rst_n ring_rst_n}] -region left:$control_bottom-$control_top
set_io_pin_constraint -pin_names [get_ports {raster_* scan_*}] -region left:*
set lane 0
foreach {left right} $lane_spans {
  set bits {}
  for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
    lappend bits "blank_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $bits -region top:$left-$right -group -order
  incr lane
}
set_io_pin_constraint -pin_names [get_ports blank_valid] -region top:*
lassign [die_box] die_left die_bottom die_right die_top
place_pin -pin_name core_clk -layer $pin_layer_horizontal -location [list $die_left [expr {$die_bottom + 3.0}]] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance $pin_spacing

proc build_grid {} {
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M9

  # Rails and straps
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  # M7 and M8 at half the pitch of the first layout, which read 2.7% of static
  # drop at X: the partitions take their supply only where M7 crosses their
  # M6 straps, so the crossings set the length of each M6 segment.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # The stock via arrays between M6 and M7 stand 34 nm apart, where the rules want 45.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Partitions, fed from the M7 straps down to their M6 supply pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dce_x dce_lane} -halo $::macro_halo
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

  pdngen
}
