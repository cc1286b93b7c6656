# Put groups of spare gates and flops among the flops that match a pattern,
# spread evenly from west to east over them. Each group gets a tie cell that
# holds every spare input low. Spare flops take the clock of their neighbour
# flop from ahead of any clock gate, since behind a closed gate they would hold
# an unknown state that the equivalence proof cannot settle. They join the scan
# chains when these are stitched, and are left free of dont_touch, which would
# stop the tree builder.
proc add_spare_groups {prefix pattern groups gates flops} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set anchors {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      lappend anchors [list $x $y $inst]
    }
  }
  if {[llength $anchors] == 0} {
    error "no flop matches $pattern for spare cells"
  }
  set anchors [lsort -integer -index 0 $anchors]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
  set enable_net [[$block findBTerm scan_en] getNet]
  set spare_gates {}
  for {set group 0} {$group < $groups} {incr group} {
    set index [expr {int(($group + 0.5) * [llength $anchors] / $groups)}]
    lassign [lindex $anchors $index] x y anchor
    set tie [odb::dbInst_create $block $tie_master ${prefix}_${group}_tie]
    set low [odb::dbNet_create $block ${prefix}_${group}_low]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach master_name $gates {
      set master [$db findMaster $master_name]
      set gate [odb::dbInst_create $block $master ${prefix}_${group}_[string tolower [lindex [split $master_name _] 0]]]
      foreach term [$gate getITerms] {
        if {[$term isInputSignal]} {
          $term connect $low
        }
      }
      lappend cells $gate
      lappend spare_gates [$gate getName]
    }
    for {set i 0} {$i < $flops} {incr i} {
      set flop [odb::dbInst_create $block $flop_master ${prefix}_${group}_flop$i]
      [$flop findITerm D] connect $low
      [$flop findITerm SE] connect $enable_net
      [$flop findITerm CLK] connect [ungated_clock [[$anchor findITerm CLK] getNet]]
      lappend cells $flop
    }
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
  }
  global_connect
  set_dont_touch [get_cells $spare_gates]
  puts "eco: $groups groups of spares beside $pattern"
}

# Walk up from a register's clock net through buffers and clock gates.
proc ungated_clock {net} {
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $net
    }
  }
}
