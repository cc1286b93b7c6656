# Hold paths of a level before hold repair: the placed database with the
# level's clock tree built as the cts step builds it, timed on placement
# parasitics. Every endpoint whose hold slack is below the flow's hold margin
# at FF or SS is put into a class by where its path starts and ends, and the worst path of
# each class is written with its clock paths expanded.
#
# Writes FLOW_BUILD/reports/hold_paths_CORNER.txt (counts and worst paths by
# class) and hold_paths_CORNER.csv (one line per endpoint), at FF and SS. Stage: FLOW_HOLD_STAGE, place by
# default (the tree is then built here), global_route (the route step's global
# route, design and setup repair, up to its hold repair), or cts or route (read
# as saved, after repair).
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join $flow_root lib clock.tcl]
source [file join $flow_root lib macros.tcl]

set stage [expr {[info exists ::env(FLOW_HOLD_STAGE)] ? $::env(FLOW_HOLD_STAGE) : "place"}]
load_stage [expr {$stage eq "global_route" ? "cts" : $stage}]
if {$stage eq "place"} {
  source [file join $flow_root $::env(FLOW_LEVEL) clock.tcl]
}
read_sdc_with_tree
if {$stage eq "global_route"} {
  # The route step up to its hold repair
  set_flow_routing_layers
  global_route
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  estimate_parasitics -global_routing
} elseif {$stage eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# A pin's class: the partition instance or top unit it belongs to, or the port.
proc pin_unit {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] > 0} {
    return "port"
  }
  set inst [get_full_name [$pin instance]]
  set inst [string map {\\ ""} $inst]
  set master [get_property [$pin instance] ref_name]
  if {$master in {dce_x dce_lane}} {
    regsub {[0-9]+$} $inst {N} inst
    return "$inst/[regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]"
  }
  regexp {^(u_[a-z_]+?)([0-9]*)\.} $inst -> unit index
  if {![info exists unit]} {
    return "top:$inst"
  }
  return [expr {$index eq "" ? $unit : "${unit}N"}]
}

proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  return [expr {[llength $port] > 0 ? $port : [get_pins $name]}]
}

proc clock_arrival {pin} {
  # Arrival of the clock at a register's clock pin or a partition's clock pin
  set inst [$pin instance]
  foreach clock_pin {CLK core_clk ring_clk} {
    set candidate [get_pins -quiet [get_full_name $inst]/$clock_pin]
    if {[llength $candidate] > 0} {
      return [get_property $candidate arrival_min_rise]
    }
  }
  return ""
}

set reports [file join $::env(FLOW_BUILD) reports]
file mkdir $reports
set margin $hold_margin
foreach corner {ff ss} {
set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set csv [open [file join $reports hold_paths_$corner.csv] w]
puts $csv "slack_ps,start,end,class,start_clock_ps,end_clock_ps"
set counts {}
set worst {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set class "[pin_unit $start] -> [pin_unit $end]"
  dict incr counts $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
  }
  puts $csv [format "%.1f,%s,%s,%s,%s,%s" $slack [get_full_name $start] [get_full_name $end] $class [clock_arrival $start] [clock_arrival $end]]
}
close $csv

set out [open [file join $reports hold_paths_$corner.txt] w]
puts $out "Hold endpoints below the flow margin of $margin ps at [string toupper $corner], stage $stage: [llength $paths]"
puts $out [format "%-60s %7s %9s" class count "worst ps"]
foreach class [lsort [dict keys $counts]] {
  puts $out [format "%-60s %7d %9.1f" $class [dict get $counts $class] [lindex [dict get $worst $class] 0]]
}
close $out
foreach class [lsort [dict keys $counts]] {
  lassign [dict get $worst $class] slack from to
  puts "hold class $class: worst $slack from $from to $to"
  report_checks -path_delay min -corner $corner -from [pin_or_port $from] -to [pin_or_port $to] -format full_clock_expanded -digits 1 >> [file join $reports hold_paths_$corner.txt]
}
report_clock_latency -include_internal_latency >> [file join $reports hold_paths_$corner.txt]
puts "hold: [llength $paths] endpoints below $margin ps at $corner"
}
