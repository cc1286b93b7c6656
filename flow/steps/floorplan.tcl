source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root lib grid.tcl]
source [file join $flow_root lib macros.tcl]
source [file join $flow_root lib scan.tcl]
load_netlist

# Die and rows
lassign $core_size core_width core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros and pins
source [file join $flow_root $::env(FLOW_LEVEL) floorplan.tcl]

# Taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
build_grid

# Scan flops
swap_scan_flops scan_en $scan_skip
connect_gate_test_enables scan_en

report_design_area
save_stage floorplan 1
