set level $::env(CHECK_LEVEL)
set corner [string toupper $::env(CHECK_CORNER)]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set_thread_count $::env(CHECK_THREADS)

# LIBRARIES
# Sequential cells come from the run-time copies, whose clock gates pass the
# edge in shift too.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_[format $group $vt $corner]]
  }
  read_liberty [file join $::env(CHECK_LIBERTY) asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
set macros {fakeram7_64x256 fakeregfile_128x64}
foreach macro $macros {
  read_liberty [file join $lib_dir $macro.lib]
}
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macros {
  read_lef [file join $platform lef $macro.lef]
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the libraries do not time in picoseconds"
}

# NETLISTS AND PARASITICS
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $level
foreach {instance spef} $::env(CHECK_SPEFS) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# CONSTRAINTS
# Limits on clock-pin slew are noted as the SDC sets them. The optional timer
# setup comes from the tool include.
set clock_path_limits {}
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits $args
  }
  uplevel 1 [list timer_set_max_transition {*}$args]
}
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The top's SDC sees the partitions as blocks and cannot name their SRAMs, so
# the 10% derate of the typical-only SRAM views is set here for the flat netlist.
set sram_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_128x64}]
if {[llength $sram_cells] == 0} {
  error "no SRAM view is loaded"
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
if {[info exists ::env(CHECK_TIMER_SETUP)] && $::env(CHECK_TIMER_SETUP) ne ""} {
  source $::env(CHECK_TIMER_SETUP)
}

# FIGURES
set figures {}
proc figure {name value} {
  lappend ::figures "$name $value"
}
proc ps {value} {
  format %.2f $value
}
figure level $level
figure mode $::env(CHECK_MODE)
figure corner $::env(CHECK_CORNER)

# SLACK
figure setup_wns_ps [ps [worst_slack -max]]
figure setup_tns_ps [ps [total_negative_slack -max]]
figure hold_wns_ps [ps [worst_slack -min]]
figure hold_tns_ps [ps [total_negative_slack -min]]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
}
set paths_file [open $::env(CHECK_PATHS) w]
puts $paths_file $paths
close $paths_file

# ACCEPT GATE ENABLE
# The lane's c3 to c4 stage keeps a setup reserve on every path through an
# accept gate's enable (the specification, Lane pipeline and ECO provisions).
# In each lane, the level itself or each instance of dce_lane in the top,
# these are the setup paths through the output of any gate cell from the
# registers that the enable decodes in either revision: each position's
# u_phase1.accept_q, and u_phase1.state_out and u_phase1.fraction_out[7],
# which ECO 1's decode adds and which in the base reach no gate cell. The
# enable's cone holds no other register (scripts/accept_gate.py checks that),
# and by the RTL these registers reach a gate cell by its enable alone (the
# value bits are the shares and the bus slot), so this covers every
# path through an enable. One worst path per endpoint is counted; a lane
# without gate cells, registers or paths gives no slack and a count of 0.
proc accept_lanes {level} {
  if {$level eq "dce_lane"} {
    return [list ""]
  }
  # The timer names each further instance's module after the instance.
  set lanes {}
  foreach cell [get_cells -quiet *] {
    set name [get_full_name $cell]
    if {[string first / $name] < 0 && [get_property $cell ref_name] in [list dce_lane dce_lane_$name]} {
      lappend lanes $name
    }
  }
  return [lsort $lanes]
}
set accept_lanes [accept_lanes $level]
set accept_gate_pattern {^g_position\[\d+\]\.u_phase2\.(u_own_gate|g_slot_gate\.u_slot_gate)\.[^/]+$}
set accept_register_pattern {^g_position\[\d+\]\.u_phase1\.(accept_q|state_out\[[01]\]|fraction_out\[7\])\$[^/]*$}
set accept_worst ""
set accept_endpoints 0
set accept_gate_cells 0
set accept_registers 0
set accept_report ""
foreach lane $accept_lanes {
  if {$lane eq ""} {
    set prefix ""
    set tag ""
    set lane_cells [get_cells -quiet *]
  } else {
    set prefix "$lane/"
    set tag "_$lane"
    set lane_cells [get_cells -quiet $lane/*]
  }
  set outputs {}
  set registers {}
  foreach cell $lane_cells {
    set name [string range [get_full_name $cell] [string length $prefix] end]
    if {[regexp $accept_gate_pattern $name]} {
      lappend outputs {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    } elseif {[regexp $accept_register_pattern $name] && [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      lappend registers $cell
    }
  }
  set worst ""
  set ends {}
  if {[llength $outputs] > 0 && [llength $registers] > 0} {
    set ends [find_timing_paths -from $registers -through $outputs -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    with_output_to_variable lane_report {
      report_checks -from $registers -through $outputs -path_delay max -format full_clock_expanded
    }
    append accept_report "accept gate enable, lane [expr {$lane eq "" ? $level : $lane}]\n$lane_report\n"
  }
  if {$lane ne ""} {
    figure accept_enable${tag}_gate_outputs [llength $outputs]
    figure accept_enable${tag}_registers [llength $registers]
    figure accept_enable${tag}_endpoints [llength $ends]
    figure accept_enable${tag}_setup_wns_ps [expr {$worst eq "" ? "none" : [ps $worst]}]
  }
  if {$worst ne "" && ($accept_worst eq "" || $worst < $accept_worst)} {
    set accept_worst $worst
  }
  incr accept_endpoints [llength $ends]
  incr accept_gate_cells [llength $outputs]
  incr accept_registers [llength $registers]
}
figure accept_enable_lanes [llength $accept_lanes]
figure accept_enable_gate_outputs $accept_gate_cells
figure accept_enable_registers $accept_registers
figure accept_enable_endpoints $accept_endpoints
figure accept_enable_setup_wns_ps [expr {$accept_worst eq "" ? "none" : [ps $accept_worst]}]
set paths_file [open $::env(CHECK_PATHS) a]
puts $paths_file $accept_report
close $paths_file

# ANNOTATION
# A driver without parasitics counts only where its net has loads, since the
# unused outputs of adders and spare gates have no wire.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set section ""
set missing 0
set partial 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section missing
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$line ne ""} {
    if {$section eq ""} {
      error "unread line in the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects [get_pins $line]]
    if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
      incr $section
    }
  }
}
if {$section ne "partial"} {
  error "the annotation report has no counts"
}
figure unannotated_nets $missing
figure partial_nets $partial

# UNCLOCKED AND UNCONSTRAINED
proc listed {option} {
  with_output_to_variable report {
    check_setup -verbose $option
  }
  set count 0
  foreach line [split $report \n] {
    if {[string trim $line] ne "" && ![string match Warning* $line]} {
      incr count
    }
  }
  return $count
}
figure unclocked_pins [listed -no_clock]
figure unconstrained_endpoints [listed -unconstrained_endpoints]

# CLOCK ARRIVALS
# Register and macro clock pins, each on the edge that it takes. A sink that
# no clock edge reaches is counted apart, because its paths go untimed.
proc sinks {clock} {
  set found {}
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      lappend found $pin $edge
    }
  }
  return $found
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latest ""
  set earliest ""
  set count 0
  set unreached 0
  foreach {pin edge} [sinks $clock] {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      incr unreached
      continue
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    incr count
  }
  figure ${name}_sinks $count
  figure ${name}_unreached_sinks $unreached
  if {$count > 0} {
    figure ${name}_insertion_max_ps [ps $latest]
    figure ${name}_insertion_min_ps [ps $earliest]
    figure ${name}_skew_ps [ps [expr {$latest - $earliest}]]
    figure ${name}_latest_pin $latest_pin
    figure ${name}_earliest_pin $earliest_pin
  }
}

# CLOCK-PIN SLEW
figure clock_slew_limits [llength $clock_path_limits]
foreach limit_args $clock_path_limits {
  set words [lsearch -all -inline -not -regexp $limit_args {^-}]
  set limit [lindex $words 0]
  set clocks [lindex $words 1]
  foreach clock $clocks {
    set name [get_name $clock]
    set worst 0.0
    set over 0
    foreach {pin edge} [sinks $clock] {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew > $limit} {
        incr over
      }
    }
    figure ${name}_clock_slew_limit_ps [ps $limit]
    figure ${name}_clock_slew_max_ps [ps $worst]
    figure ${name}_clock_slew_over $over
  }
}

set temporary $::env(CHECK_FIGURES).part
set out [open $temporary w]
puts $out [join $figures \n]
close $out
file rename -force $temporary $::env(CHECK_FIGURES)
