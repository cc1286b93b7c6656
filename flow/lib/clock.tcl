# Macro clock pins come off the clock before the tree is built, or the tree
# builder gives the macros a tree of their own that runs well ahead of the flops.
# A macro behind a clock gate of its own keeps it, and the gate's clock pin
# comes off instead. Each entry names the pin taken off, its net, and the macro
# pin by which it is placed.
proc detach_macro_clocks {pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set pin_name [[$term getMTerm] getName]
      if {[lsearch -exact $pin_names $pin_name] < 0} {
        continue
      }
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        set gate_term [$driver findITerm CLK]
        set gate_net [$gate_term getNet]
        if {$gate_net ne "NULL"} {
          lappend detached [list [$driver getName] CLK [$gate_net getName] [$inst getName] $pin_name]
          $gate_term disconnect
        }
        continue
      }
      lappend detached [list [$inst getName] $pin_name [$net getName] [$inst getName] $pin_name]
      $term disconnect
    }
  }
  return $detached
}

# Give each detached macro a clock buffer of its own beside its pins, driven
# from the same net as the nearest leaf buffer of the register tree, so that the
# macro is clocked at the registers' level. A macro's own clock gate moves
# beside the pins, onto that net, and drives the buffer. Only leaves that the
# tree grew from the old net through buffers alone count, so that a macro
# never ends up behind another clock gate.
proc attach_macro_clocks {detached buffer_master gate_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set groups {}
  foreach entry $detached {
    lassign $entry inst_name pin_name old_name macro_name macro_pin
    dict lappend groups [list $inst_name $old_name $macro_name $macro_pin] $pin_name
  }
  dict for {key pins} $groups {
    lassign $key inst_name old_name macro_name macro_pin
    set old_net [$block findNet $old_name]
    set inst [$block findInst $inst_name]
    lassign [[[$block findInst $macro_name] findITerm $macro_pin] getAvgXY] found pin_x pin_y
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
    # A macro's own gate moves beside its pins, on the source, with the buffer
    # after it.
    set loads {}
    foreach pin $pins {
      lappend loads [$inst findITerm $pin]
    }
    set driven $source
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $gate_master]
      [$inst findITerm CLK] connect $source
      $inst setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
      $inst setPlacementStatus PLACED
      set driven [[$inst findITerm GCLK] getNet]
      set loads {}
      foreach term [$driven getITerms] {
        if {[[$term getInst] getName] eq $macro_name} {
          lappend loads $term
          $term disconnect
        }
      }
      puts "clock: gate $inst_name of $macro_name from [$source getName]"
    }
    set name [string map {. _ \\ "" \[ _ \] _} $macro_name]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $net
    foreach term $loads {
      $term connect $net
    }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "clock: $macro_name on [$net getName] from [$driven getName]"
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

# Mean clock arrival at the registers, macros left out
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc pin_arrival {name} {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}

# Every net that the tree grew from net through buffers alone, with the pin
# that drives it
proc buffered_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set driver [net_driver $current]
    if {$driver ne ""} {
      set output [lindex [lmap term [$driver getITerms] {expr {[$term isOutputSignal] ? [$term getMTerm] : [continue]}}] 0]
      dict set found [$current getName] "[$driver getName]/[$output getName]"
    }
    foreach term [$current getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Bring each macro's clock pin to lead ps ahead of the registers' mean
# arrival, where hold at its inputs is met with few cells and its read data
# still has time. The first cell on the macro's clock (its gate, or else its
# buffer) is moved to the buffered net of the tree whose arrival fits best,
# up to four times, since the new wire changes the cell's delay, and stays on
# the best net tried, where a late arrival counts twice as it costs hold
# cells. Delay buffers then go ahead of it while it still arrives early by
# over half a buffer. Arrivals are estimates on the placement.
proc tune_macro_clocks {detached buffer_master most lead} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  set done {}
  foreach entry $detached {
    lassign $entry inst_name pin_name old_name macro_name macro_pin
    if {[dict exists $done $macro_name]} {
      continue
    }
    dict set done $macro_name 1
    set first [$block findInst $inst_name]
    set input CLK
    if {![string match ICG* [[$first getMaster] getName]]} {
      set first [$block findInst clkbuf_macro_[string map {. _ \\ "" \[ _ \] _} $macro_name]]
      set input A
    }
    set input_pin "[$first getName]/$input"
    set candidates [buffered_nets [$block findNet $old_name]]
    set term [$first findITerm $input]
    set tried {}
    for {set pass 0} {$pass < 4} {incr pass} {
      estimate_parasitics -placement
      set target [expr {[mean_register_arrival] - $lead}]
      set arrival [pin_arrival $macro_name/$macro_pin]
      dict set tried [[$term getNet] getName] [expr {$arrival > $target ? 2.0 * ($arrival - $target) : $target - $arrival}]
      set delay [expr {$arrival - [pin_arrival $input_pin]}]
      set best ""
      set best_error 1e18
      dict for {name driver_pin} $candidates {
        set error [expr {[pin_arrival $driver_pin] + $delay - $target}]
        set error [expr {$error > 0 ? 2.0 * $error : -$error}]
        if {$error < $best_error} {
          set best $name
          set best_error $error
        }
      }
      if {$best eq "" || [dict exists $tried $best]} {
        break
      }
      $term disconnect
      $term connect [$block findNet $best]
    }
    # The best of the nets tried, a late arrival counting twice
    set best [lindex [lsort -real -stride 2 -index 1 $tried] 0]
    if {$best ne [[$term getNet] getName]} {
      $term disconnect
      $term connect [$block findNet $best]
    }
    set step 0.0
    for {set count 0} {$count < $most} {incr count} {
      estimate_parasitics -placement
      set target [expr {[mean_register_arrival] - $lead}]
      set arrival [pin_arrival $macro_name/$macro_pin]
      if {$target - $arrival <= $step / 2 || ($count > 0 && $step <= 0)} {
        break
      }
      insert_buffer -buffer_cell $buffer_master -load_pins [sta::find_pin $input_pin] -buffer_name clkbuf_balance
      estimate_parasitics -placement
      set step [expr {[pin_arrival $macro_name/$macro_pin] - $arrival}]
    }
    puts [format "clock: %s/%s arrives at %.1f, registers at %.1f" $macro_name $macro_pin \
      [pin_arrival $macro_name/$macro_pin] [mean_register_arrival]]
  }
}
