proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
              [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

proc die_box {} {
  set box [[ord::get_db_block] getDieArea]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
              [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}

# Snap a coordinate down onto the placement grid.
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# The kit's macros have their signal pins on M4 along one side. The pins go on
# the M4 track grid, and their side half a pitch off the M5 tracks: pins whose
# centre falls within 10 nm of an M5 track left hundreds of spacing violations
# at their vias.
proc place_fixed_macro {name x y orientation} {
  lassign [master_size [[[[ord::get_db_block] findInst $name] getMaster] getName]] width height
  if {$orientation eq "MY"} {
    set x [expr {[snap [expr {$x + $width}] 0.048] - $width}]
  } else {
    set x [expr {[snap $x 0.048] + 0.024}]
  }
  set y [snap $y 0.048]
  lassign [core_box] left bottom right top
  if {$x < $left} {
    set x [expr {$x + 0.048}]
  }
  if {$x + $width > $right} {
    set x [expr {$x - 0.048}]
  }
  if {$y < $bottom} {
    set y [expr {$y + 0.048}]
  }
  if {$y + $height > $top} {
    set y [expr {$y - 0.048}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Bus bits of a port in index order, for pin groups that must keep their order.
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Partitions keep their own track grid, which starts at their origin, so their
# origin goes on the 48 nm grid of the pin layers M4 and M5.
proc place_block {name x y} {
  place_macro -macro_name $name -location [list [snap $x 0.048] [snap $y 0.048]] -orientation R0 -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
