# Macro clock pins come off the clock before the tree is built, or the tree
# builder gives the macros a tree of their own that runs well ahead of the flops.
proc detach_macro_clocks {pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[lsearch -exact $pin_names [[$term getMTerm] getName]] < 0} {
        continue
      }
      set net [$term getNet]
      if {$net ne "NULL"} {
        lappend detached [list [$inst getName] [[$term getMTerm] getName] [$net getName]]
        $term disconnect
      }
    }
  }
  return $detached
}

# Give each detached macro a clock buffer of its own beside its pins, driven
# from the same net as the nearest leaf buffer of the register tree, so that the
# macro is clocked at the registers' level. Only leaves that the tree grew from
# the macro's old net through buffers alone count, so that a macro never ends up
# behind a clock gate.
proc attach_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set groups {}
  foreach entry $detached {
    lassign $entry inst_name pin_name old_name
    dict lappend groups [list $inst_name $old_name] $pin_name
  }
  dict for {key pins} $groups {
    lassign $key inst_name old_name
    set old_net [$block findNet $old_name]
    set inst [$block findInst $inst_name]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set source $old_net
    set best_distance 1e18
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      if {![has_register_sinks $net] || [buffered_root $net] ne $old_net} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set source [[$driver findITerm A] getNet]
        set best_distance $distance
      }
    }
    set name [string map {. _ \\ "" \[ _ \] _} $inst_name]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "clock: $inst_name on [$net getName] from [$source getName]"
  }
  global_connect
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc has_register_sinks {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

# Walk up through buffers to the first net that a buffer does not drive.
proc buffered_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Delay one partition's clock pin with buffers in front of it until it arrives
# within half a buffer of the mean arrival at the reference pins, less an
# offset for the longer tree inside the partition. The step of a buffer is
# taken from the last one put in.
proc balance_clock_pin {pin reference_pins buffer_master most {offset 0.0}} {
  set step $::clock_pin_step
  set previous ""
  for {set count 0} {$count <= $most} {incr count} {
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set total 0.0
    foreach reference $reference_pins {
      set total [expr {$total + [get_property [get_pins $reference] arrival_max_rise]}]
    }
    set target [expr {$total / [llength $reference_pins] - $offset}]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
    }
    puts [format "clock: %s arrives at %.1f, aimed at %.1f" $pin $arrival $target]
    if {$count == $most || $target - $arrival < $step / 2} {
      break
    }
    insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $pin] -buffer_name clkbuf_balance
    set previous $arrival
  }
}

# Clock latency inside a partition, from the max_clock_tree_path arc of its
# slow view at 20 ps of slew on the clock pin
proc view_clock_latency {master pin} {
  set handle [open [dict get $::block_views $master lib_ss]]
  set text [read $handle]
  close $handle
  set pattern [format {pin\("?%s"?\).*?max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]*)"} $pin]
  if {![regexp $pattern $text -> values]} {
    error "the view of $master has no clock tree path at $pin"
  }
  return [lindex [split $values ,] 3]
}
