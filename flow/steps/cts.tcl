source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root lib clock.tcl]
source [file join $flow_root lib macros.tcl]
load_stage place

# Clock tree
source [file join $flow_root $::env(FLOW_LEVEL) clock.tcl]
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival once the tree stands.
read_sdc_with_tree
apply_setup_reserves
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
save_stage cts
