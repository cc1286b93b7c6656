set platform [file join $::env(FLOW_HOME) platforms asap7]
set_thread_count $::env(CHECK_THREADS)

# LAYOUT
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance. Take the platform's figures
# from setRC.tcl, which are in kilohms, so that vias count as in sign-off.
set rc_file [open [file join $platform setRC.tcl]]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "no cut resistance found in the platform's setRC.tcl"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
write_spef $::env(CHECK_SPEF)
