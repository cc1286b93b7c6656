source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root lib scan.tcl]
source [file join $flow_root lib macros.tcl]
source [file join $flow_root lib eco.tcl]
load_stage floorplan
apply_setup_reserves

# First placement
global_placement -timing_driven -routability_driven -density $place_density

# Spare cells
source [file join $flow_root $::env(FLOW_LEVEL) eco.tcl]

# Scan chains
foreach {clock chains} $scan_chains {
  stitch_scan_chains $clock $chains $scan_heads
}
replace_scan_outputs $pin_layer_horizontal $pin_layer_vertical $pin_spacing

# Repair and legalize
estimate_parasitics -placement
buffer_ports -inputs -outputs
keep_cells
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place 1
write_verilog [file join $::env(FLOW_BUILD) place.v]
