# Swap every plain flop to its scan twin. DFFHQN and SDFH both drive QN only, so
# the swap keeps the polarity of every register.
proc swap_scan_flops {enable_port skip_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set skipped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern [string map {\\ ""} $name]]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend skipped $name
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach term [$inst getITerms] {
      lappend nets [[$term getMTerm] getName] [$term getNet]
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set twin_inst [odb::dbInst_create $block $twin $name]
    if {$region ne "NULL"} {
      $region addInst $twin_inst
    }
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin_inst findITerm $pin] connect $net
      }
    }
    [$twin_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, [llength $skipped] left out"
  foreach name $skipped {
    puts "scan: left out $name"
  }
  return $swapped
}

proc term_net {block term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Split the scan flops of one clock into even vertical strips, one chain each,
# and order every strip as a snake over bands from the north down, so that a
# chain ends near the south edge. Each chain runs from scan_in[i] to scan_out[i],
# or from the instance pin that heads lists for it.
proc stitch_scan_chains {clock chain_indexes {heads {}} {band 10.0}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -real -index 0 $flops]
  set count [llength $chain_indexes]
  set total [llength $flops]
  set first 0
  foreach index $chain_indexes {
    set length [expr {($total - $first) / $count}]
    incr count -1
    set strip {}
    foreach entry [lrange $flops $first [expr {$first + $length - 1}]] {
      lassign $entry x y inst
      set row [expr {-int($y / $band)}]
      lappend strip [list $row [expr {$row % 2 ? -$x : $x}] $inst $x]
    }
    incr first $length
    set chain [lsort -integer -index 0 [lsort -real -index 1 $strip]]
    if {[dict exists $heads $index]} {
      lassign [dict get $heads $index] head_inst head_pin
      set previous [[[$block findInst $head_inst] findITerm $head_pin] getNet]
    } else {
      set in_term [$block findBTerm "scan_in\[$index\]"]
      set previous [term_net $block $in_term "scan_in\[$index\]"]
    }
    foreach entry $chain {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [term_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    }
    drive_scan_out $block $index $previous
    puts "scan: chain $index on $clock has [llength $chain] flops"
  }
}

# Let the pins of the chain ends follow the stitched chains: every other pin is
# fixed where the floorplan put it, and the pin placer moves only these.
proc replace_scan_outputs {horizontal_layer vertical_layer spacing} {
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pin [$term getBPins] {
      if {[string match scan_out* [$term getName]]} {
        $pin setPlacementStatus PLACED
      } else {
        $pin setPlacementStatus FIRM
      }
    }
  }
  place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -min_distance $spacing
}

# A port's old net that still joins cells (where the netlist passed a
# partition's chain output straight to the port, and that output now heads the
# level's own chain) is renamed, so that no inner net carries the port's name:
# a reader of the layout that joins nets by name would take it for the port.
proc drive_scan_out {block index net} {
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_term getNet]
  $out_term disconnect
  if {$old_net ne "NULL"} {
    remove_idle_ties $old_net
    if {[$block findNet "scan_out\[$index\]"] ne "NULL" && [[$block findNet "scan_out\[$index\]"] getId] == [$old_net getId]} {
      $old_net rename "scan_link_$index"
      puts "scan: the old net of scan_out\[$index\] goes on as scan_link_$index"
    }
  }
  $out_term connect $net
}

# The netlist ties the chain outputs and the clock gates' test enables off, or
# buffers a chain's input to its output; a tie or buffer that is left with
# nothing to drive goes with its net.
proc remove_idle_ties {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      lappend drivers $inst
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Inferred clock gates come with their test enable tied low; scan_en must open
# them in shift, so every gate's SE joins the scan enable net.
proc connect_gate_test_enables {enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set term [$inst findITerm SE]
    set net [$term getNet]
    if {$net eq $enable_net} {
      continue
    }
    $term disconnect
    $term connect $enable_net
    if {$net ne "NULL"} {
      remove_idle_ties $net
    }
    incr count
  }
  puts "scan: $count clock gate test enables joined to $enable_port"
}
