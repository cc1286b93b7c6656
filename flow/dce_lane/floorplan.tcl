lassign [core_box] core_left core_bottom core_right core_top
set core_middle_y [expr {($core_bottom + $core_top) / 2}]

# Status RAM
# The RAM stands on the east edge below the spill pins, its pins (west side, M4) facing the positions.
lassign [master_size fakeram7_64x256] ram_width ram_height
set status_ram [lindex [macro_instances fakeram7_64x256] 0]
set ram_bottom [expr {$core_bottom + 12.0}]
place_fixed_macro $status_ram [expr {$core_right - $ram_width}] $ram_bottom R0

# Residual regfiles
# Positions 0-7 sit west and 8-15 east, so each half's regfile stands on its own edge
# above the spill pins, mirrored on the west so that its pins face east.
lassign [master_size fakeregfile_128x64] regfile_width regfile_height
lassign [macro_instances fakeregfile_128x64] regfile_low regfile_high
set regfile_bottom [expr {$core_middle_y + $spill_span / 2 + 6.0}]
place_fixed_macro $regfile_low $core_left $regfile_bottom MY
place_fixed_macro $regfile_high [expr {$core_right - $regfile_width}] $regfile_bottom R0

# Pins
set spill_low [expr {$core_middle_y - $spill_span / 2}]
set spill_high [expr {$core_middle_y + $spill_span / 2}]
set_io_pin_constraint -pin_names [port_bits ontime_data*] -region top:* -group -order
set_io_pin_constraint -pin_names [get_ports ontime_valid] -region top:*
set_io_pin_constraint -pin_names [port_bits share_dose*] -region bottom:* -group -order
set_io_pin_constraint -pin_names [get_ports {share_* cfg_* scan_* core_rst_n}] -region bottom:*
set_io_pin_constraint -pin_names [get_ports spill_west_*] -region left:$spill_low-$spill_high
set_io_pin_constraint -pin_names [get_ports spill_east_*] -region right:$spill_low-$spill_high
lassign [die_box] die_left die_bottom die_right die_top
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [expr {($die_left + $die_right) / 2}] $die_bottom] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance $pin_spacing

proc build_grid {} {
  build_partition_grid
}
