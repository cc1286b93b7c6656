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
# The kept cells (flow/lib/common.tcl, KEPT CELLS) are free while the edits
# run, as an ECO may rewire them, and kept again after. Their enables' trees
# then drive the ECO's decode by design, which the revision's equivalence
# proofs judge, so the stage does not check those trees.
foreach inst [kept_cell_instances] {
  $inst setDoNotTouch 0
}
source $::env(FLOW_ECO_EDITS)
keep_cells
set kept_enables {}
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

# HOLDING THE BASE
# While the ECO's own cells are repaired, every other cell is dont_touch and
# locked, and every net that the edits did not touch dont_touch, so that only
# new cells are sized or removed and only touched nets
# buffered. Cells that a repair adds are new cells too; the proofs of
# equivalence judge what it rebuilt. hold_base returns what release_base frees.
proc hold_base {} {
  set block [ord::get_db_block]
  set new_names [dict create]
  foreach name $::eco_new_cells {
    dict set new_names $name 1
  }
  set touched_names [dict create]
  foreach name $::eco_touched_nets {
    dict set touched_names $name 1
  }
  set held_cells {}
  set locked_cells {}
  foreach inst [$block getInsts] {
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
  return [list $held_cells $locked_cells $held_nets]
}

proc release_base {held} {
  lassign $held held_cells locked_cells held_nets
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# After a repair: new cells and nets that it took out leave the lists, and
# the cells that it added join them with their nets. Returns the added cells.
proc take_repair {before} {
  set block [ord::get_db_block]
  set ::eco_new_cells [lmap name $::eco_new_cells {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
  set ::eco_touched_nets [lmap name $::eco_touched_nets {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend ::eco_new_cells [$inst getName]
      lappend added [$inst getName]
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ([$term isInputSignal] || [$term isOutputSignal])} {
          lappend ::eco_touched_nets [[$term getNet] getName]
        }
      }
    }
  }
  set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
  return $added
}

# Timing repair of the ECO's cells, where FLOW_ECO_REPAIR is 1, with a setup
# margin of FLOW_ECO_REPAIR_MARGIN ps, on global-route parasitics.
set eco_repair [expr {[info exists ::env(FLOW_ECO_REPAIR)] && $::env(FLOW_ECO_REPAIR) == 1}]
if {$eco_repair} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set held [hold_base]
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  repair_timing -setup -setup_margin $::env(FLOW_ECO_REPAIR_MARGIN) -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  report_worst_slack -max -digits 1
  release_base $held
  take_repair $before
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

# REPAIR UNDER COUPLING
# Where the ECO's cells are repaired, they are repaired again on the routed
# layout under the router's timer with coupling by timing windows, as the
# base's crosstalk stage repairs a whole level (the estimate that make
# eco-check-crosstalk reads). A round has two steps:
#   1. threshold-voltage swaps only, on any cell but the clock network's and
#      the macros: a swap keeps the cell's footprint, pins and place, so it
#      needs no legalization and no new wire;
#   2. the ECO's own repair as above, the base held.
# Both aim at the base crosstalk stage's setup margin (xtalk_setup_margin).
# Then hold repair of ends that miss. New and resized cells of step 2 are
# legalized alone and the nets on them, or whose connections changed, routed
# again. The rounds end when setup and hold meet under coupling, a round
# changes nothing, or xtalk_rounds run out. The timer is off again before the
# database is saved.
proc vt_family {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
  return $family
}

proc clock_network_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 1
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc vt_swap_step {} {
  set block [ord::get_db_block]
  set held_cells {}
  set locked_cells {}
  foreach inst [$block getInsts] {
    if {[clock_network_cell $inst]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
      }
    } elseif {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend ::eco_freed_cells $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked_cells $inst
    }
  }
  repair_timing -setup -setup_margin $::xtalk_setup_margin -sequence vt_swap -skip_last_gasp
  release_base [list $held_cells $locked_cells {}]
  foreach inst $::eco_freed_cells {
    $inst setDoNotTouch 1
  }
  set ::eco_freed_cells {}
}
set eco_freed_cells {}

proc coupled_round {round} {
  global reports
  set block [ord::get_db_block]
  lassign [layout_signature] cells_before nets_before
  global_route -start_incremental
  vt_swap_step
  set held [hold_base]
  repair_timing -setup -setup_margin $::xtalk_setup_margin -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  if {[worst_slack -min] < 0} {
    repair_hold 0
  }
  release_base $held
  set added [take_repair $cells_before]
  set changed $added
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      continue
    }
    set before [lindex [dict get $cells_before $name] 0]
    set master [[$inst getMaster] getName]
    if {$before eq $master} {
      continue
    }
    if {[vt_family $before] eq [vt_family $master]} {
      incr swapped
    } else {
      lappend changed $name
    }
  }
  legalize_only $changed
  check_placement
  lassign [layout_signature] cells_after nets_after
  set reroute [dict create]
  foreach name $changed {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set reroute $name 1
    }
  }
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend ::eco_touched_nets $name
  }
  set ::eco_touched_nets [lsort -unique $::eco_touched_nets]
  puts "eco: coupled round $round: $swapped threshold swaps, [llength $added] cells added, [expr {[llength $changed] - [llength $added]}] resized, [dict size $reroute] nets routed again"
  global_route -end_incremental
  route_detailed [file join $reports eco_route_drc.rpt] "eco: coupled round $round"
  check_placement
  return [expr {$swapped + [dict size $reroute]}]
}

if {$eco_repair} {
  extract_for_timing
  crosstalk_timer 1
  report_stage eco_coupled
  for {set round 1} {$round <= $xtalk_rounds} {incr round} {
    set setup_slack [worst_slack -max]
    set hold_slack [worst_slack -min]
    puts "eco: coupled round $round starts at setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
    if {$setup_slack >= 0 && $hold_slack >= 0} {
      break
    }
    if {[coupled_round $round] == 0} {
      break
    }
    extract_for_timing
    report_stage eco_coupled_round$round
  }
  puts "eco: coupled repair ends at setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
  crosstalk_timer 0
  run_router_settings
  report_eco_timing eco_route_coupled
}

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
