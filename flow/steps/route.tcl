source [file join [file dirname [info script]] .. lib common.tcl]
load_stage cts
read_sdc_with_tree
apply_setup_reserves
set_flow_routing_layers

# Global route
set reports [file join $::env(FLOW_BUILD) reports]
global_route -congestion_report_file [file join $reports congestion.rpt] -guide_file [file join $::env(FLOW_BUILD) route.guide]
estimate_parasitics -global_routing
report_stage global_route

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired

# Detailed route
route_detailed [file join $reports route_drc.rpt] route
check_placement
save_stage route 1
