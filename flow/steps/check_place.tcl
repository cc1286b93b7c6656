source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root lib macros.tcl]

# A DEF given in FLOW_CHECK_DEF is checked in place of the stage database.
# It carries no supply rules, so global_connect adds nothing to what it lists.
if {[info exists ::env(FLOW_CHECK_DEF)]} {
  read_physical
  read_timing
  read_def $::env(FLOW_CHECK_DEF)
  read_constraints
} else {
  load_stage place
}
set block [ord::get_db_block]
set failures {}

# Constraints
foreach entry $unmatched_objects {
  lappend failures "constraints: nothing matches $entry"
}
if {![check_setup -verbose -no_clock -unconstrained_endpoints -no_output_delay -multiple_clock -loops -generated_clocks]} {
  lappend failures "constraints: check_setup found unclocked or unconstrained pins, or loops"
}

# An input without a delay passes only where a constraint bounds its paths,
# as set_max_delay does for the resets.
with_output_to_variable listing {
  check_setup -verbose -no_input_delay
}
set expected 0
set listed 0
foreach line [split $listing \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) input ports? missing} $line -> expected]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> port]} {
    incr listed
    if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0} {
      lappend failures "constraints: input $port has neither a delay nor a bound"
    }
  } elseif {$line ne "" && ![string match {\[WARNING *} $line]} {
    lappend failures "constraints: unread line of check_setup: $line"
  }
}
if {$listed != $expected} {
  lappend failures "constraints: check_setup counted $expected inputs without delay and listed $listed"
}

# Placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Macros
# Every macro has its pins on M4, whose tracks repeat every 48 nm from the
# origin, so a macro off that grid leaves its pins between tracks.
lassign [core_box] core_left core_bottom core_right core_top
set unit [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro: $name is [string tolower [$inst getPlacementStatus]], not fixed"
  }
  if {$x0 < round($core_left * $unit) || $y0 < round($core_bottom * $unit)
      || $x1 > round($core_right * $unit) || $y1 > round($core_top * $unit)} {
    lappend failures "macro: $name leaves the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro: $name is turned to [$inst getOrient]"
  }
  if {$y0 % round(0.048 * $unit) != 0} {
    lappend failures "macro: $name stands at y [expr {$y0 / double($unit)}], off the M4 track grid"
  }
  foreach other $macros {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend failures "macro: $name overlaps $other_name"
    }
  }
  lappend macros [list $name $x0 $y0 $x1 $y1]
}

# Supplies
global_connect
set open {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $open] > 0} {
  lappend failures "supplies: [llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
}

# Report
file mkdir [file join $::env(FLOW_BUILD) reports]
set report [open [file join $::env(FLOW_BUILD) reports place_checks.rpt] w]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
puts $report "[llength $failures] failures in constraints, placement, macros and supplies"
close $report
if {[llength $failures] > 0} {
  error "the placed $::env(FLOW_LEVEL) fails [llength $failures] checks"
}
puts "place checks: PASS"
