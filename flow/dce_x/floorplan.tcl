lassign [core_box] core_left core_bottom core_right core_top

# Corner turn banks
# The eight banks stand along the north edge as three back-to-back pairs with a
# single bank at each end, so that every pin side faces a channel of logic.
lassign [master_size fakeregfile_128x64] bank_width bank_height
set banks [macro_instances fakeregfile_128x64]
set channel [expr {($core_right - $core_left - [llength $banks] * $bank_width - 0.3) / ([llength $banks] / 2)}]
set bank_bottom [expr {$core_top - $bank_height}]
set x $core_left
foreach bank $banks orientation {MY R0 MY R0 MY R0 MY R0} {
  place_fixed_macro $bank $x $bank_bottom $orientation
  set x [expr {$x + $bank_width + ($orientation eq "MY" ? $channel : 0.1)}]
}

# Pins
set raster_top [expr {$bank_bottom - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports {raster_*}] -region left:0-$raster_top
set_io_pin_constraint -pin_names [port_bits share_dose*] -region bottom:* -group -order
set_io_pin_constraint -pin_names [get_ports {share_* cfg_* scan_* core_rst_n}] -region bottom:*
lassign [die_box] die_left die_bottom die_right die_top
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {($die_left + $die_right) / 2}] $die_bottom] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance $pin_spacing

proc build_grid {} {
  build_partition_grid
}
