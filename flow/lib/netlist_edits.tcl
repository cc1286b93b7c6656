# Netlist edits on a routed database, shared by the ECOs' edit scripts
# (eco/ecoN/edits.tcl), which import these procedures into their own
# namespace. The state that the ECO stage reads back stands here: touched
# (a dict of net names whose pins changed) and created (the new instances).
# Each script sets supply_reference to an instance whose supply nets new cells
# take, and clears touched and created before its edits.
namespace eval netedit {
  variable touched [dict create]
  variable created {}
  variable supply_reference ""
  namespace export norm driver input_terms loads centre distance spare_is_free touch new_net connect new_cell connect_supplies
}

# NAMES AND CONNECTIONS
proc netedit::norm {name} {
  return [string map {\\ ""} $name]
}

proc netedit::driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc netedit::input_terms {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend found $term
    }
  }
  return $found
}

proc netedit::loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend found $term
    }
  }
  return $found
}

proc netedit::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc netedit::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# SPARES
# An unused spare: its inputs on a tie cell's net, its output free.
proc netedit::spare_is_free {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return 0
    }
  }
  foreach input [input_terms $inst] {
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set source [driver $net]
    if {$source eq "" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# EDITS
proc netedit::touch {net} {
  variable touched
  if {$net ne "NULL" && $net ne ""} {
    dict set touched [$net getName] 1
  }
}

proc netedit::new_net {name} {
  set block [ord::get_db_block]
  # Verilog gives nets and instances one name space.
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "netlist edit: the name $name is taken"
  }
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

proc netedit::connect {term net} {
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch $old
    $term disconnect
  }
  $term connect $net
  touch $net
}

proc netedit::new_cell {master_name name location} {
  variable created
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "netlist edit: no master $master_name"
  }
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "netlist edit: the name $name is taken"
  }
  set inst [odb::dbInst_create $block $master $name]
  lassign $location x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  connect_supplies $inst
  lappend created $name
  return $inst
}

# Supply pins of a new cell join the nets of the supply reference's.
proc netedit::connect_supplies {inst} {
  variable supply_reference
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set pin [[$term getMTerm] getName]
    set reference [$supply_reference findITerm $pin]
    if {$reference eq "NULL" || [$reference getNet] eq "NULL"} {
      error "netlist edit: no supply net for pin $pin"
    }
    $term connect [$reference getNet]
  }
}
