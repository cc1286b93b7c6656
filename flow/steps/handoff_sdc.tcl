# Hand-off constraints of one mode: the level's SDC alone, read on its routed
# database with the clock tree built and one corner loaded, and written out by
# the timer, so that the reference pins of the port budgets stand as pins of
# this layout and the file needs none of the project's Tcl. The flow's own
# additions (scan_en left free, the false setup path from it) are not read.
# Mode and output: FLOW_HANDOFF_MODE, FLOW_HANDOFF_SDC.
source [file join [file dirname [info script]] .. lib common.tcl]
if {[info exists ::env(SDC_SCAN_ENABLE_FREE)]} {
  error "hand-off constraints are written with scan_en held by each mode"
}
read_physical
read_timing {ss}
read_db [file join $::env(FLOW_BUILD) final.odb]
read_sdc_with_tree [file join constraints $::env(FLOW_LEVEL).$::env(FLOW_HANDOFF_MODE).sdc]
write_sdc -no_timestamp $::env(FLOW_HANDOFF_SDC)
