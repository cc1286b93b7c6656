# Crosstalk repair of the routed level. Sign-off times without crosstalk, so
# the route step closes on plain extracted timing; here setup and hold are
# repaired again under the router's timer with coupling by timing windows (the
# estimate that make check-crosstalk reads, set up by the file that
# FLOW_CROSSTALK_TIMER names, and ended by FLOW_CROSSTALK_TIMER_OFF's before
# the database is saved). Cells are sized or added only: none is moved, no
# logic is rebuilt and no gate copied. New and resized cells are legalized
# alone, and only the nets whose cells or connections changed are routed again.
source [file join [file dirname [info script]] .. lib common.tcl]
load_stage route
read_sdc_with_tree
apply_setup_reserves
set_flow_routing_layers

set reports [file join $::env(FLOW_BUILD) reports]

# One round: repair under coupling, legalize the new and resized cells while
# every other cell is held, and route again the nets on a cell that changed or
# moved and those whose connections changed.
proc repair_round {round} {
  global xtalk_setup_margin xtalk_hold_margin reports
  set block [ord::get_db_block]
  lassign [layout_signature] cells_before nets_before
  global_route -start_incremental
  repair_timing -setup -setup_margin $xtalk_setup_margin -skip_pin_swap -skip_gate_cloning {*}$::repair_in_place_options
  repair_hold $xtalk_hold_margin
  if {$::xtalk_slew_margin ne ""} {
    repair_design -slew_margin $::xtalk_slew_margin
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  legalize_only $changed
  check_placement

  lassign [layout_signature] cells_after nets_after
  set reroute [dict create]
  dict for {name cell} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} {
      continue
    }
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
  set removed [llength [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]]
  set added [llength [lmap name $changed {expr {[dict exists $cells_before $name] ? [continue] : $name}}]]
  set destroyed 0
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "xtalk: round $round: $added cells added, [expr {[llength $changed] - $added}] resized, $removed removed, [dict size $reroute] nets routed again ($destroyed wires destroyed)"
  global_route -end_incremental
  route_detailed [file join $reports xtalk_drc.rpt] "xtalk: round $round"
  check_placement
  return [dict size $reroute]
}

extract_for_timing
report_stage xtalk_plain
crosstalk_timer 1
report_stage xtalk_coupled

# Hold repair here mends only ends that miss under coupling: padding ends that
# meet it would pay for crosstalk twice.
set hold_pad_met 0
set coupled_closure 1
run_router_settings

# A level's setup may give clocks a larger hold uncertainty for this repair
# (xtalk_hold_uncertainty: clock and ps), where its own view is known to read
# hold under coupling better than the flat timing of all levels does.
foreach {clock uncertainty} $xtalk_hold_uncertainty {
  set_clock_uncertainty -hold $uncertainty [get_clocks $clock]
}

# Rounds of repair and routing, until setup and hold meet under coupling, a
# round changes nothing or the rounds run out: new wires bring new
# neighbours, so each round is timed on an extraction of its own. A level that
# meets from the start is left as it is: its margins are what a repair aims
# at, not a reason to repair. (Aiming at them in X added 27 cells whose delay
# the top's scan_in paths into X had no room for under coupling, run 12.)
for {set round 1} {$round <= $xtalk_rounds} {incr round} {
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  puts "xtalk: round $round starts at setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
  if {$setup_slack >= 0 && $hold_slack >= 0} {
    break
  }
  if {[repair_round $round] == 0} {
    break
  }
  extract_for_timing
  report_stage xtalk_round$round
}
puts "xtalk: ends at setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps under coupling"

# Without coupling again, and with the constraints' own uncertainty, as
# sign-off and the later steps time
crosstalk_timer 0
run_router_settings
if {[llength $xtalk_hold_uncertainty] > 0} {
  read_sdc_with_tree
}
extract_for_timing
report_stage xtalk
save_stage xtalk
