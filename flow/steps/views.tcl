source [file join [file dirname [info script]] .. lib common.tcl]
set corner $::env(FLOW_VIEW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
load_stage $stage [list $corner]

# Timing of the stage
if {$stage ni {floorplan place}} {
  read_sdc_with_tree
}
if {$stage eq "final"} {
  extract_for_timing
} else {
  estimate_parasitics -placement
}

# Views
set level $::env(FLOW_LEVEL)
set views [file join $::env(FLOW_BUILD) views]
write_timing_model -corner $corner -library_name ${level}_$corner [file join $views ${level}_$corner.lib]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $level.lef]
}
