# ECO stage: netlist edits on a level's routed database, with new cells
# legalized alone and only the touched nets routed again.
#
# FLOW_ECO_BASE names the base routed database, FLOW_ECO_EDITS the edit script
# and FLOW_BUILD the ECO's build folder, where the stage writes route.odb for
# the final step. The edit script leaves ::eco_touched_nets, ::eco_new_cells,
# ::eco_spare_cells and ::eco_removed_cells (see the ECO makefile).
source [file join [file dirname [info script]] .. lib common.tcl]
read_physical
read_timing
read_db $::env(FLOW_ECO_BASE)
read_constraints
run_router_settings
read_sdc_with_tree
set_flow_routing_layers

set build $::env(FLOW_BUILD)
set reports [file join $build reports]
file mkdir $reports
set block [ord::get_db_block]

# Timing of the base, extracted as in the final step. The ports that
# FLOW_ECO_PORTS names get a report of their own paths.
proc report_eco_timing {stage} {
  global platform_dir reports
  extract_for_timing
  report_stage $stage
  if {[info exists ::env(FLOW_ECO_PORTS)] && $::env(FLOW_ECO_PORTS) ne ""} {
    set ports [get_ports $::env(FLOW_ECO_PORTS)]
    report_checks -from $ports -path_delay max -corner ss -group_path_count 1 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 > [file join $reports $stage.ports.rpt]
    set paths [find_timing_paths -from $ports -path_delay max -corner ss -group_path_count 1]
    if {[llength $paths] == 0} {
      error "eco: no path from $::env(FLOW_ECO_PORTS)"
    }
    puts "eco: $stage worst setup slack from $::env(FLOW_ECO_PORTS) at ss: [format %.1f [get_property [lindex $paths 0] slack]] ps"
  }
}
report_eco_timing eco_base

# Edits, with the fill taken out; the final step fills again
remove_fillers
set ::eco_touched_nets {}
set ::eco_new_cells {}
set ::eco_spare_cells {}
set ::eco_removed_cells {}
global_route -start_incremental
source $::env(FLOW_ECO_EDITS)
foreach name [concat $::eco_new_cells $::eco_spare_cells] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco: the edits name no instance $name"
  }
}
foreach name $::eco_touched_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "eco: the edits name no net $name"
  }
}

# Legalize only the new cells: every other cell is held in place meanwhile
legalize_only $::eco_new_cells
check_placement

# Timing repair of the ECO's cells, where FLOW_ECO_REPAIR is 1, with a setup
# margin of FLOW_ECO_REPAIR_MARGIN ps, on global-route parasitics. Every other
# cell is dont_touch and locked meanwhile, and every net that the edits did not
# touch dont_touch, so that only new cells are sized, rebuilt (-remap) or
# removed and only touched nets buffered. Cells that the repair adds are new
# cells too; the proofs of equivalence judge what it rebuilt.
if {[info exists ::env(FLOW_ECO_REPAIR)] && $::env(FLOW_ECO_REPAIR) == 1} {
  set new_names [dict create]
  foreach name $::eco_new_cells {
    dict set new_names $name 1
  }
  set touched_names [dict create]
  foreach name $::eco_touched_nets {
    dict set touched_names $name 1
  }
  set before [dict create]
  set held_cells {}
  set locked_cells {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[dict exists $new_names [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $touched_names [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  repair_timing -setup -setup_margin $::env(FLOW_ECO_REPAIR_MARGIN) -skip_gate_cloning -skip_pin_swap -remap
  report_worst_slack -max -digits 1
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  # New cells and nets that the repair took out again leave the lists
  set ::eco_new_cells [lmap name $::eco_new_cells {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
  set ::eco_touched_nets [lmap name $::eco_touched_nets {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend ::eco_new_cells [$inst getName]
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ([$term isInputSignal] || [$term isOutputSignal])} {
          lappend ::eco_touched_nets [[$term getNet] getName]
        }
      }
    }
  }
  set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
  legalize_only $::eco_new_cells
  check_placement
  global_route -start_incremental
}

# Routes of the touched nets are made again; all others stay
set destroyed 0
foreach name $::eco_touched_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $::eco_new_cells] new cells, [llength $::eco_spare_cells] spare cells, [llength $::eco_removed_cells] removed, [llength $::eco_touched_nets] touched nets, $destroyed wires destroyed"
global_route -end_incremental

# Detailed route of the touched nets
route_detailed [file join $reports eco_route_drc.rpt] eco
check_placement
report_eco_timing eco_route

# Record of the edits
set handle [open [file join $reports eco_edits.txt] w]
puts $handle "new_cells [llength $::eco_new_cells]"
foreach name $::eco_new_cells {
  set inst [$block findInst $name]
  puts $handle "new $name [[$inst getMaster] getName] [$inst getLocation]"
}
puts $handle "spare_cells [llength $::eco_spare_cells]"
foreach name $::eco_spare_cells {
  puts $handle "spare $name [[[$block findInst $name] getMaster] getName]"
}
puts $handle "removed_cells [llength $::eco_removed_cells]"
foreach name $::eco_removed_cells {
  puts $handle "removed $name"
}
puts $handle "touched_nets [llength $::eco_touched_nets]"
foreach name $::eco_touched_nets {
  puts $handle "net $name"
}
close $handle

save_stage route
