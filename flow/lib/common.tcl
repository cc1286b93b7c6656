set flow_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# CELL LIBRARIES
set flow_vts {L R SL}
set flow_vt_names {L LVT R RVT SL SLVT}
set flow_corners {ss SS ff FF tt TT}

proc corner_liberty {corner} {
  global lib_dir flow_vts flow_vt_names macro_masters
  set files {}
  foreach vt $flow_vts {
    set name [dict get $flow_vt_names $vt]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files [file join $lib_dir asap7sc7p5t_[format $group $name $corner]]
    }
  }
  foreach master $macro_masters {
    if {[dict exists $::block_views $master]} {
      lappend files [dict get $::block_views $master lib_[string tolower $corner]]
    } else {
      lappend files [file join $lib_dir $master.lib]
    }
  }
  return $files
}

proc read_physical {} {
  global lef_dir flow_vts macro_masters
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach vt $flow_vts {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach master $macro_masters {
    if {[dict exists $::block_views $master]} {
      read_lef [dict get $::block_views $master lef]
    } else {
      read_lef [file join $lef_dir $master.lef]
    }
  }
}

proc read_timing {{corners {ss ff}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $::flow_corners $corner]
    foreach file [corner_liberty $tag] {
      read_liberty -corner $corner $file
    }
  }
}

# PARASITIC ESTIMATES
proc set_flow_rc {} {
  global platform_dir clock_wire_layer
  source [file join $platform_dir setRC.tcl]
  # The platform's clock estimate is 51 ohm/um, nearly three times M5; the tree is routed on M5 and above.
  set_wire_rc -clock -layer $clock_wire_layer
  # M8 and M9 have no resistance in the platform, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# DESIGN LOADING
set_thread_count $::env(FLOW_THREADS)

# Repair policy of a level, which its setup may change:
# hold_pad_met 1 lets hold repair also pad ends that already meet the hold
# margin; 0 repairs only ends below it. noise_repair 1 lets design repair
# buffer long wires against crosstalk noise; 0 leaves electrical repair alone
# (no limit of the specification or of sign-off bounds crosstalk).
set hold_pad_met 1
set noise_repair 1
# coupled_closure 1, which the crosstalk step sets, lets its repair spend more
# area on a clock that misses under coupling than the default price allows.
set coupled_closure 0
# Crosstalk repair (flow/steps/xtalk.tcl): margins in ps on timing with
# coupling by timing windows, the most rounds of repair and routing, and hold
# uncertainties by clock for the repair alone (none: the SDC's).
set xtalk_setup_margin 10
set xtalk_hold_margin 10
set xtalk_rounds 5
set xtalk_hold_uncertainty {}
# Slew repair after each crosstalk round's hold repair, with this percent of
# each slew limit kept in hand (none: no slew repair in the rounds).
set xtalk_slew_margin {}
# Cells that a later ECO edits by name, and the registers whose output trees
# drive them (see KEPT CELLS below): none unless the level's setup names them.
set kept_cells {}
set kept_enables {}
source [file join $flow_root $::env(FLOW_LEVEL) setup.tcl]

# ROUTER SETTINGS
# Options that belong to the router executable rather than to OpenROAD stand
# in the file that FLOW_ROUTER_SETTINGS names, which the build's tool include
# gives. It reads the policy above and sets hold_repair_options for
# repair_timing -hold; run_router_settings runs it after each design load.
set hold_repair_options {}
# The settings file also gives the options that the router needs beyond
# OpenROAD's for extraction that timing reads at once (extract_timing_options)
# and for a repair that sizes and adds cells only (repair_in_place_options).
set extract_timing_options {}
set repair_in_place_options {}
proc run_router_settings {} {
  if {[info exists ::env(FLOW_ROUTER_SETTINGS)] && $::env(FLOW_ROUTER_SETTINGS) ne ""} {
    uplevel #0 [list source $::env(FLOW_ROUTER_SETTINGS)]
  }
}

proc load_netlist {} {
  read_physical
  read_timing
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_LEVEL)
  read_constraints
  run_router_settings
}

proc load_stage {stage {corners {ss ff}}} {
  read_physical
  read_timing $corners
  read_db [file join $::env(FLOW_BUILD) $stage.odb]
  read_constraints
  run_router_settings
}

proc read_constraints {} {
  global dont_use_cells
  read_checked_sdc $::env(FLOW_SDC)
  # scan_en is held by case analysis in both modes at sign-off. The flow leaves
  # it free so that the shift paths get hold repair, but its setup at the
  # functional period belongs to no mode.
  set_false_path -setup -from [get_ports scan_en]
  set_dont_use $dont_use_cells
  set_flow_rc
}

# SDC OBJECT QUERIES
# While the SDC is read, each pattern of a query is also looked up on its own,
# so that a pattern matching nothing is noted even where the others in its list
# match. The timer only warns about it.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched_objects {}

proc read_checked_sdc {file} {
  set ::unmatched_objects {}
  foreach query $::sdc_queries {
    rename $query sdc_$query
    proc $query {args} "checked_query $query {*}\$args"
  }
  catch {read_sdc $file} result options
  foreach query $::sdc_queries {
    rename $query {}
    rename sdc_$query $query
  }
  foreach entry $::unmatched_objects {
    puts "sdc: nothing matches $entry"
  }
  return -options $options $result
}

proc checked_query {query args} {
  set options {}
  set patterns {}
  set checked 1
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -glob -- $word {
      -quiet {
        set checked 0
      }
      -of_objects - -filter - -hsc {
        if {$word eq "-of_objects"} {
          set checked 0
        }
        lappend options $word [lindex $args [incr i]]
      }
      -* {
        lappend options $word
      }
      default {
        lappend patterns {*}$word
      }
    }
  }
  if {$checked} {
    foreach pattern $patterns {
      if {[llength [sdc_$query -quiet {*}$options $pattern]] == 0} {
        lappend ::unmatched_objects "$query $pattern"
      }
    }
  }
  return [sdc_$query {*}$args]
}

proc save_stage {stage {def 0}} {
  set build $::env(FLOW_BUILD)
  # The floorplan's cells are kept only once the ports have their buffers
  check_kept_cells [expr {$stage ne "floorplan"}]
  write_db [file join $build $stage.odb]
  if {$def} {
    write_def [file join $build $stage.def]
  }
}

# HOLD REPAIR
# Hold repair may use the kit's delay cells, which give several times the delay
# of the smallest buffer for their area. They are kept out of every other step.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use $delay_cells
}

# CONSTRAINTS WITH THE CLOCK TREE
# Once the tree stands, the SDC (FILE, or the level's) is read again, so that
# port budgets count from the mean clock arrival (it reads ::clock_tree_built),
# and every clock is propagated.
proc read_sdc_with_tree {{file ""}} {
  set ::clock_tree_built 1
  read_sdc [expr {$file eq "" ? $::env(FLOW_SDC) : $file}]
  set_propagated_clock [all_clocks]
}

# SETUP RESERVES
# A level may hold setup slack in reserve on the paths from chosen registers
# (::setup_reserves: clock, cell pattern and reserve in ps, repeated). The
# steps that repair timing call this after reading the constraints: each such
# path is then timed against the period less the reserve, by a maximum delay
# that only these steps read. Sign-off's constraints, the views and the
# hand-off SDC carry none, and the ECO stage, which spends the reserve, does
# not call it.
proc apply_setup_reserves {} {
  if {![info exists ::setup_reserves]} {
    return
  }
  foreach {clock pattern reserve} $::setup_reserves {
    set cells [get_cells -hierarchical $pattern]
    if {[llength $cells] == 0} {
      error "setup reserve: no register matches $pattern"
    }
    set period [get_property [get_clocks $clock] period]
    set_max_delay [expr {$period - $reserve}] -from $cells
    puts "reserve: $reserve ps of setup on the paths from [llength $cells] registers ($pattern)"
  }
}

# CROSSTALK TIMER AND LAYOUT SIGNATURE
# Used by the crosstalk stage and the ECO stage.
# The coupling timer on (1) or off (0), from the tool include
proc crosstalk_timer {state} {
  set name [expr {$state ? "FLOW_CROSSTALK_TIMER" : "FLOW_CROSSTALK_TIMER_OFF"}]
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name names no timer setup"
  }
  uplevel #0 [list source $::env($name)]
}

# Each cell's master and place, and each signal net's connections
proc layout_signature {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
    lappend pins {*}[lmap term [$net getBTerms] {$term getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# The level's routing layers and global-route adjustment, for the steps that route
proc set_flow_routing_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
}

# EXTRACTION
# Parasitics of the routed wires, for the timing of the session
proc extract_for_timing {} {
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules] {*}$::extract_timing_options
}

# INCREMENTAL LAYOUT
# Legalize the named cells while every other placed cell is held in place.
proc legalize_only {names} {
  set chosen [dict create]
  foreach name $names {
    dict set chosen $name 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $chosen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Detailed route, with up to three calls: a further call goes on from the wires
# of the last one, which has cleared the few spacing faults left at regfile pins
# where the first call stalled. Nets that keep their wires stay as they are.
proc route_detailed {drc_report label} {
  for {set call 0} {$call < 3} {incr call} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    if {[violation_count $drc_report] == 0} {
      break
    }
  }
  puts "$label: [violation_count $drc_report] violations after [expr {$call + 1}] calls"
}

# REPORTS
proc violation_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

proc report_stage {stage} {
  set dir [file join $::env(FLOW_BUILD) reports]
  file mkdir $dir
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > [file join $dir $stage.setup.rpt]
  report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > [file join $dir $stage.hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $dir $stage.electrical.rpt]
  report_checks -path_delay max -corner ss -digits 1
}

# KEPT CELLS
# Cells that a later ECO edits by name (the lane's accept gates) stay as
# synthesis wrote them. keep_cells marks them and the nets that they drive
# dont_touch once the ports have their buffers (a dont_touch cell's pins take
# none), so that no repair sizes them, rebuilds them, or takes a load off
# their outputs and rebuilds its cone from their inputs: the last is what one repair did in the lane, where a copy of one
# gate bit read the enable register directly and no ECO of the gates reached
# it. kept_cells holds regular expressions of instance names; kept_enables
# those of the registers whose output tree drives the kept cells.
proc kept_cell_instances {} {
  set found {}
  if {[llength $::kept_cells] == 0} {
    return $found
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $::kept_cells {
      if {[regexp -- $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc keep_cells {} {
  if {[llength $::kept_cells] == 0} {
    return
  }
  set cells [kept_cell_instances]
  if {[llength $cells] == 0} {
    error "keep_cells: no instance matches kept_cells"
  }
  set nets 0
  foreach inst $cells {
    $inst setDoNotTouch 1
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        [$term getNet] setDoNotTouch 1
        incr nets
      }
    }
  }
  puts "keep_cells: [llength $cells] cells and $nets nets they drive kept as synthesized"
}

# Once kept, every kept cell stays dont_touch, and every load of a kept
# enable's output tree is a kept cell, a buffer, delay cell or inverter of
# the tree, or a register's scan input. check_kept_cells stops the stage
# otherwise, and save_stage runs it, at the floorplan without the first part.
proc kept_tree_loads {net visited_name} {
  upvar 1 $visited_name visited
  set bad {}
  set count 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[dict exists $visited kept $name]} {
      incr count
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      if {[dict exists $visited tree $name]} {
        continue
      }
      dict set visited tree $name 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [kept_tree_loads [$out getNet] visited] more more_bad
          incr count $more
          lappend bad {*}$more_bad
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      if {$pin ne "SI"} {
        lappend bad "$name/$pin ($master)"
      }
    } else {
      lappend bad "$name/$pin ($master)"
    }
  }
  return [list $count $bad]
}

proc check_kept_cells {{required 1}} {
  if {[llength $::kept_cells] == 0} {
    return
  }
  set visited [dict create kept {} tree {}]
  set cells [kept_cell_instances]
  if {[llength $cells] == 0} {
    error "check_kept_cells: no instance matches kept_cells"
  }
  set held {}
  foreach inst $cells {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
    }
    dict set visited kept [$inst getName] 1
  }
  if {($required || [llength $held] > 0) && [llength $held] < [llength $cells]} {
    error "check_kept_cells: [expr {[llength $cells] - [llength $held]}] kept cells are no longer dont_touch"
  }
  set registers 0
  set reached 0
  set bad {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [$inst getName]
    set match 0
    foreach pattern $::kept_enables {
      if {[regexp -- $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr registers
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lassign [kept_tree_loads [$term getNet] visited] count more_bad
        incr reached $count
        lappend bad {*}$more_bad
      }
    }
  }
  if {$registers == 0 && [llength $::kept_enables] > 0} {
    error "check_kept_cells: no register matches kept_enables"
  }
  if {[llength $bad] > 0} {
    error "check_kept_cells: the kept enables' trees drive [llength $bad] other loads: [lrange $bad 0 9]"
  }
  set state [expr {[llength $held] > 0 ? "dont_touch" : "not yet dont_touch"}]
  if {$registers == 0} {
    puts "check_kept_cells: [llength $cells] kept cells $state"
  } else {
    puts "check_kept_cells: [llength $cells] kept cells $state; $registers enable registers reach $reached kept-cell pins and nothing else but their trees and scan inputs"
  }
}
