# ECO 1 of dce_lane: a pixel under a weak beamlet with w below 128 accepts no
# spill, and the refused shares are dropped (the specification, Residual and
# spill, Phase 2, and ECO provisions).
#
# Sourced in a session that holds the routed database of dce_lane, with fill
# removed and the SDC read. The script edits the netlist only: it neither
# routes, legalizes nor writes. It leaves these lists for the stage:
#   ::eco_touched_nets   nets whose pins changed (new nets included)
#   ::eco_new_cells      instances that it created, to be legalized
#   ::eco_spare_cells    spare instances that it connected
#   ::eco_removed_cells  instances that it removed (none)
#
# Every cell is found from register and port names that come from the RTL,
# never from generated names. For each position p of the lane:
#   1. Sources: the outputs of the share registers of the senders within
#      reach (u_phase1.near, and u_phase1.far where the netlist has it), and
#      the bus slot bits of spill_*_in that p takes, each with the value it
#      has when the share is 0.
#   2. The share-only logic of p: every logic cell whose inputs are all
#      sources or outputs of share-only cells. Synthesis sums some pairs of
#      shares once for two receivers, and such sums are share-only for both.
#   3. The cone of p: the logic in the fan-in of the registers that the
#      accepted shares reach, u_phase2.limited_c4 and u_phase2.balance_c4.
#   4. Gate points: the share-only nets that feed logic of the cone outside
#      the share-only logic. Those loads move to a gated copy of the net,
#      which takes the net's value for zero shares while the pixel refuses.
#      A moved load must reach no register but p's own, or the script stops.
#   5. The accept decode of p from the registered state and w[7]
#      (u_phase1.state_out and u_phase1.fraction_out): refuse = state is
#      weak and w[7] is 0 (see ACCEPT DECODE below for its form).
# A gate is a spare cell where one of the right kind lies within
# eco1::spare_reach um of its loads and the loads had at least
# eco1::spare_slack ps of setup slack in the base layout, else a new cell
# beside them. The spares are slow cells in groups some um away, and most
# share paths keep little slack.
#
# The counts of gate points, spares and new cells, by master, are printed at
# the end.

namespace eval eco1 {
  variable spare_reach 12.0
  variable spare_slack 120.0
  variable cluster_size 11
  variable decode_master NAND2x2_ASAP7_75t_SL
  variable weak_master NOR2x2_ASAP7_75t_SL
  variable refuse_master AND2x4_ASAP7_75t_SL
  variable w7_master BUFx3_ASAP7_75t_SL
  variable and_master AND2x2_ASAP7_75t_SL
  variable or_master OR2x2_ASAP7_75t_SL
  variable prefix eco1
}

# The netlist-edit procedures shared by the ECOs, and their state (touched,
# created, supply_reference), stand in flow/lib/netlist_edits.tcl.
source [file join $::flow_root lib netlist_edits.tcl]
namespace eval eco1 {
  namespace import ::netedit::*
}

proc eco1::output_terms {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend found $term
    }
  }
  return $found
}

proc eco1::output_term {inst} {
  set found [output_terms $inst]
  if {[llength $found] != 1} {
    error "eco1: [norm [$inst getName]] has [llength $found] outputs, expected one"
  }
  return [lindex $found 0]
}

# A combinational standard cell with inputs and outputs: no register, macro,
# tie, tap or fill.
proc eco1::is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  return [expr {[llength [input_terms $inst]] > 0 && [llength [output_terms $inst]] > 0}]
}

proc eco1::centroid {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $insts]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# REGISTERS BY RTL NAME
# A register's instance is its RTL name with the suffix that synthesis adds
# after '$'.
proc eco1::find_registers {} {
  variable registers
  array unset registers
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [norm [$inst getName]]
    set base [lindex [split $name \$] 0]
    set registers($base) $inst
  }
}

proc eco1::register {name} {
  variable registers
  if {![info exists registers($name)]} {
    error "eco1: no register $name"
  }
  return $registers($name)
}

proc eco1::has_register {name} {
  variable registers
  return [info exists registers($name)]
}

# The output nets of a register, each with its value while the register holds 0.
proc eco1::register_outputs {inst} {
  set result {}
  foreach term [output_terms $inst] {
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    switch -- [[$term getMTerm] getName] {
      Q { lappend result $net 0 }
      QN { lappend result $net 1 }
      default { error "eco1: [norm [$inst getName]] has output [[$term getMTerm] getName]" }
    }
  }
  if {[llength $result] == 0} {
    error "eco1: [norm [$inst getName]] drives no net"
  }
  return $result
}

# The net that carries a register's complement: QN, or an inverter on Q.
proc eco1::register_complement {name} {
  set inst [register $name]
  set qn [$inst findITerm QN]
  if {$qn ne "NULL" && [$qn getNet] ne "NULL"} {
    return [$qn getNet]
  }
  error "eco1: $name has no QN output"
}

# CELL FUNCTIONS
proc eco1::function_of {master pin} {
  variable functions
  set key $master/$pin
  if {![info exists functions($key)]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$port eq ""} {
      error "eco1: no Liberty pin $key"
    }
    set text [get_property $port function]
    if {$text eq "" || [string length [regsub -all {[A-Za-z_0-9!*+^()\s]} $text ""]] != 0} {
      error "eco1: function of $key not read: '$text'"
    }
    set functions($key) $text
  }
  return $functions($key)
}

proc eco1::evaluate {master pin values} {
  set text [function_of $master $pin]
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|\s+} $text] {
    switch -regexp -- $token {
      {^\s+$} { }
      {^\*$} { append expression " && " }
      {^\+$} { append expression " || " }
      {^\^$} { append expression " ^ " }
      {^[!()]$} { append expression $token }
      default {
        if {![dict exists $values $token]} {
          error "eco1: $token of $master is no input"
        }
        append expression [dict get $values $token]
      }
    }
  }
  return [expr ($expression) ? 1 : 0]
}

proc eco1::collect_spares {} {
  variable spare_pool {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [norm [$inst getName]]
    if {[string match spare_* $name] && [is_logic $inst] && [spare_is_free $inst]} {
      lappend spare_pool $inst
    }
  }
}

# The nearest free spare of a kind within reach, with its inputs taken off the
# tie net; "" if none.
proc eco1::take_spare {kind near} {
  variable spare_pool
  variable spare_reach
  variable spares_used
  set limit [expr {$spare_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best ""
  set best_distance 0
  foreach inst $spare_pool {
    if {![string match ${kind}x* [[$inst getMaster] getName]]} {
      continue
    }
    set d [distance [centre $inst] $near]
    if {$d > $limit} {
      continue
    }
    if {$best eq "" || $d < $best_distance || ($d == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    return ""
  }
  set index [lsearch -exact $spare_pool $best]
  set spare_pool [lreplace $spare_pool $index $index]
  lappend spares_used [norm [$best getName]]
  $best setDoNotTouch 0
  foreach input [input_terms $best] {
    touch [$input getNet]
    $input disconnect
  }
  return $best
}

# A spare input that the function leaves unused goes back to the tie net of its group.
proc eco1::tie_low {inst term} {
  set name [norm [$inst getName]]
  regexp {^(spare_[a-z0-9]+_[0-9]+)_} $name -> group
  set net [[ord::get_db_block] findNet ${group}_low]
  if {$net eq "NULL"} {
    error "eco1: no tie net for $name"
  }
  connect $term $net
}

# A gate from a spare of one of the kinds, else a new cell of the master. A
# kind is {prefix pin_map low_pins}: pin_map pairs each pin with the index of
# its input in the list inputs; low_pins go back to the tie net. A new cell
# takes the inputs on its input pins in order.
proc eco1::gate {kinds master name near inputs out_net} {
  variable spare_count
  foreach kind $kinds {
    lassign $kind prefix pin_map low_pins
    set inst [take_spare $prefix $near]
    if {$inst eq ""} {
      continue
    }
    foreach {pin index} $pin_map {
      connect [$inst findITerm $pin] [lindex $inputs $index]
    }
    foreach pin $low_pins {
      tie_low $inst [$inst findITerm $pin]
    }
    connect [output_term $inst] $out_net
    dict incr spare_count [[$inst getMaster] getName]
    return $inst
  }
  if {$master eq ""} {
    return ""
  }
  set inst [new_cell $master $name $near]
  foreach term [input_terms $inst] net $inputs {
    connect $term $net
  }
  connect [output_term $inst] $out_net
  return $inst
}

# Spare kinds of each function of two inputs x and y
namespace eval eco1 {
  variable kinds_and {{AND2 {A 0 B 1} {}}}
  variable kinds_nor {{NOR2 {A 0 B 1} {}} {AOI21 {A1 0 A2 0 B 1} {}}}
  variable kinds_nand {{NAND2 {A 0 B 1} {}} {AOI21 {A1 0 A2 1} {B}} {OAI21 {A1 0 B 1} {A2}}}
  variable kinds_inv {{INV {A 0} {}}}
}

# CONES
# Logic in the fan-in of a set of register D pins.
proc eco1::fanin_cone {terms} {
  set cone [dict create]
  set stack {}
  foreach term $terms {
    lappend stack [$term getNet]
  }
  set seen [dict create]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set source [driver $net]
    if {$source eq ""} {
      continue
    }
    set inst [$source getInst]
    if {![is_logic $inst]} {
      continue
    }
    dict set cone [$inst getName] 1
    foreach input [input_terms $inst] {
      lappend stack [$input getNet]
    }
  }
  return $cone
}

# Registers and ports that a net reaches through logic.
proc eco1::endpoints {net} {
  variable endpoint_memo
  set key [$net getName]
  if {[info exists endpoint_memo($key)]} {
    return $endpoint_memo($key)
  }
  set endpoint_memo($key) {}
  set result {}
  if {[llength [$net getBTerms]] > 0} {
    lappend result port:$key
  }
  foreach term [loads $net] {
    set inst [$term getInst]
    if {[is_logic $inst]} {
      foreach output [output_terms $inst] {
        if {[$output getNet] ne "NULL"} {
          lappend result {*}[endpoints [$output getNet]]
        }
      }
    } else {
      lappend result [norm [$inst getName]]/[[$term getMTerm] getName]
    }
  }
  set result [lsort -unique $result]
  set endpoint_memo($key) $result
  return $result
}

# ACCEPT DECODE
# accept = !(s1 & s0 & !w7) = NAND2(weak, !w7) and refuse = AND2(weak, !w7),
# with weak = NOR2(!s1, !s0), from the registers' outputs, which are
# complements. Those outputs drive little, so each takes one load: the NOR2
# beside the state registers, and a buffer beside the w[7] register. Each
# cluster of at most cluster_size gate points, in order of place, then has
# its own accept NAND2 where a point needs accept and its own refuse AND2
# where a point needs refuse, side by side, so that refuse waits for no
# inverter. Every gate point, the share registers' own outputs included, is
# one gate after the decode: net & accept, or net | refuse.
proc eco1::decode_position {p} {
  variable prefix
  variable weak_master
  variable w7_master
  variable decode_inputs
  variable decode_near
  set base g_position\[$p\].u_phase1
  set states [list [register $base.state_out\[1\]] [register $base.state_out\[0\]]]
  set weak [new_net ${prefix}_p${p}_weak]
  gate {} $weak_master ${prefix}_p${p}_weak_nor2 [centroid $states] \
    [list [register_complement $base.state_out\[1\]] [register_complement $base.state_out\[0\]]] $weak
  set w7_register [register $base.fraction_out\[7\]]
  set w7 [new_net ${prefix}_p${p}_w7n]
  gate {} $w7_master ${prefix}_p${p}_w7n_buf [centre $w7_register] [list [register_complement $base.fraction_out\[7\]]] $w7
  set decode_inputs($p) [list $weak $w7]
  set decode_near($p) [centroid [concat $states [list $w7_register]]]
}

# accept = NAND2(weak, !w7) and refuse = AND2(weak, !w7), side by side, each
# one cell after the weak decode.
proc eco1::accept_net {p name near} {
  variable prefix
  variable decode_master
  variable decode_inputs
  set net [new_net ${prefix}_p${p}_${name}]
  gate {} $decode_master ${prefix}_p${p}_${name}_nand2 $near $decode_inputs($p) $net
  return $net
}

proc eco1::refuse_net {p name near} {
  variable prefix
  variable refuse_master
  variable decode_inputs
  set net [new_net ${prefix}_p${p}_${name}]
  gate {} $refuse_master ${prefix}_p${p}_${name}_and2 $near $decode_inputs($p) $net
  return $net
}

# Clusters of at most cluster_size gate points, in order of x then y of their loads.
proc eco1::clusters {points} {
  variable cluster_size
  set placed {}
  foreach point $points {
    set near [centroid [lmap term [lindex $point 2] {$term getInst}]]
    lappend placed [list {*}$near $point]
  }
  set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
  set count [expr {([llength $placed] + $cluster_size - 1) / $cluster_size}]
  set per [expr {double([llength $placed]) / $count}]
  set result {}
  for {set c 0} {$c < $count} {incr c} {
    set members [lrange $placed [expr {int(round($c * $per))}] [expr {int(round(($c + 1) * $per)) - 1}]]
    lappend result [lmap member $members {lindex $member 2}]
  }
  return $result
}

# SIZES FROM THE NETLIST
# Positions, share width and spill reach: {positions width reach}.
proc eco1::sizes {} {
  set block [ord::get_db_block]
  set positions 0
  while {[has_register g_position\[$positions\].u_phase2.limited_c4\[0\]]} {
    incr positions
  }
  set width 0
  while {[has_register g_position\[0\].u_phase1.near\[$width\]]} {
    incr width
  }
  set slot_bits 0
  while {[$block findBTerm spill_west_in\[$slot_bits\]] ne "NULL"} {
    incr slot_bits
  }
  if {$positions == 0 || $width == 0 || $slot_bits == 0 || $slot_bits % $width != 0} {
    error "eco1: sizes not found: $positions positions, shares of $width bits, $slot_bits bus bits"
  }
  return [list $positions $width [expr {$slot_bits / $width}]]
}

# GATE POINTS OF ONE POSITION
# A list of {net zero_value moved_loads registered} for position p, where
# registered marks a share register's own output, and the number of
# share-only cells in ::eco1::region_size.
proc eco1::analyze {p positions width reach} {
  variable endpoint_memo
  variable region_size
  set block [ord::get_db_block]
  set last [expr {$positions - 1}]
  array unset endpoint_memo
  # SOURCES
  set known [dict create]
  set objects [dict create]
  set registered [dict create]
  for {set d 1} {$d <= $reach} {incr d} {
    foreach j [list [expr {$p - $d}] [expr {$p + $d}]] {
      if {$j < 0 || $j > $last} {
        continue
      }
      set field [expr {$d > 1 && [has_register g_position\[$j\].u_phase1.far\[0\]] ? "far" : "near"}]
      for {set b 0} {$b < $width} {incr b} {
        foreach {net value} [register_outputs [register g_position\[$j\].u_phase1.$field\[$b\]]] {
          dict set known [$net getName] $value
          dict set objects [$net getName] $net
          dict set registered [$net getName] 1
        }
      }
    }
  }
  set ports {}
  if {$p < $reach} {
    for {set b 0} {$b < $width} {incr b} {
      lappend ports spill_west_in\[[expr {$p * $width + $b}]\]
    }
  } elseif {$p > $last - $reach} {
    for {set b 0} {$b < $width} {incr b} {
      lappend ports spill_east_in\[[expr {($last - $p) * $width + $b}]\]
    }
  }
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco1: no port $port"
    }
    dict set known [[$bterm getNet] getName] 0
    dict set objects [[$bterm getNet] getName] [$bterm getNet]
  }

  # SHARE-ONLY LOGIC
  set region [dict create]
  set stack [dict keys $known]
  while {[llength $stack] > 0} {
    set name [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach term [loads [dict get $objects $name]] {
      set inst [$term getInst]
      if {[dict exists $region [$inst getName]] || ![is_logic $inst]} {
        continue
      }
      set values {}
      set complete 1
      foreach input [input_terms $inst] {
        set in_net [$input getNet]
        if {$in_net eq "NULL" || ![dict exists $known [$in_net getName]]} {
          set complete 0
          break
        }
        lappend values [[$input getMTerm] getName] [dict get $known [$in_net getName]]
      }
      if {!$complete} {
        continue
      }
      dict set region [$inst getName] 1
      set master [[$inst getMaster] getName]
      foreach output [output_terms $inst] {
        set out_net [$output getNet]
        if {$out_net ne "NULL"} {
          dict set known [$out_net getName] [evaluate $master [[$output getMTerm] getName] $values]
          dict set objects [$out_net getName] $out_net
          lappend stack [$out_net getName]
        }
      }
    }
  }

  # CONE OF THE ACCEPTED SHARES
  set targets {}
  set target_names [dict create]
  foreach field {limited_c4 balance_c4} {
    for {set b 0} {[has_register g_position\[$p\].u_phase2.$field\[$b\]]} {incr b} {
      set inst [register g_position\[$p\].u_phase2.$field\[$b\]]
      lappend targets [$inst findITerm D]
      dict set target_names [norm [$inst getName]]/D 1
    }
  }
  set cone [fanin_cone $targets]

  # GATE POINTS
  set points {}
  foreach name [lsort [dict keys $known]] {
    set net [dict get $objects $name]
    set moved {}
    foreach term [loads $net] {
      set inst [$term getInst]
      if {[dict exists $region [$inst getName]]} {
        continue
      }
      if {[dict exists $cone [$inst getName]] || [dict exists $target_names [norm [$inst getName]]/[[$term getMTerm] getName]]} {
        lappend moved $term
      }
    }
    if {[llength $moved] == 0} {
      continue
    }
    foreach term $moved {
      set inst [$term getInst]
      if {[is_logic $inst]} {
        foreach output [output_terms $inst] {
          if {[$output getNet] eq "NULL"} {
            continue
          }
          foreach endpoint [endpoints [$output getNet]] {
            if {![dict exists $target_names $endpoint]} {
              error "eco1: [norm [$inst getName]] takes a share of position $p and reaches $endpoint too"
            }
          }
        }
      }
    }
    lappend points [list $net [dict get $known $name] $moved [dict exists $registered $name]]
  }
  if {[llength $points] == 0} {
    error "eco1: no gate point for position $p"
  }
  set region_size [dict size $region]
  return $points
}

# The worst setup slack, in ps, of a gate point's loads in the base layout;
# none where the timer gives no figure.
proc eco1::point_slack {terms} {
  set worst ""
  foreach term $terms {
    set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# MAIN
proc eco1::run {} {
  variable prefix
  variable and_master
  variable or_master
  upvar #0 ::netedit::supply_reference supply_reference
  upvar #0 ::netedit::touched touched
  set touched [dict create]
  upvar #0 ::netedit::created created
  set created {}
  variable spares_used {}
  variable spare_count [dict create]
  variable endpoint_memo
  array unset endpoint_memo
  set block [ord::get_db_block]

  find_registers
  collect_spares

  lassign [sizes] positions width reach
  set last [expr {$positions - 1}]
  set supply_reference [register g_position\[0\].u_phase2.limited_c4\[0\]]
  puts "eco1: $positions positions, shares of $width bits, spill reach $reach, [llength $::eco1::spare_pool] free spare gates"

  set gate_total 0
  set gate_counts {}
  # All positions are analysed before any edit, while the timer still holds
  # the base layout's extracted parasitics: each gate point keeps the worst
  # setup slack of the loads that move to it.
  array unset analysis
  for {set p 0} {$p < $positions} {incr p} {
    set analysis($p) [lmap point [analyze $p $positions $width $reach] {
      linsert $point end [point_slack [lindex $point 2]]
    }]
    set region_sizes($p) $::eco1::region_size
  }
  for {set p 0} {$p < $positions} {incr p} {
    set points $analysis($p)

    # ACCEPT DECODE AND GATES
    decode_position $p
    set groups {}
    set cluster 0
    foreach members [clusters $points] {
      set near [centroid [lmap term [concat {*}[lmap point $members {lindex $point 2}]] {$term getInst}]]
      set accept ""
      set refuse ""
      if {[lsearch -index 1 $members 0] >= 0} {
        set accept [accept_net $p accept_c$cluster $near]
      }
      if {[lsearch -index 1 $members 1] >= 0} {
        set refuse [refuse_net $p refuse_c$cluster $near]
      }
      lappend groups [list $members $refuse $accept]
      incr cluster
    }
    set first [lsearch -all -inline -index 3 $points 1]
    set index 0
    foreach group $groups {
      lassign $group members refuse accept
      foreach point $members {
        lassign $point net zero moved registered slack
        set near [centroid [lmap term $moved {$term getInst}]]
        set tag ${prefix}_p${p}_g$index
        # Spares are slow cells, some um away: they serve only points with
        # slack to spare.
        set spares [expr {$slack ne "" && $slack >= $::eco1::spare_slack}]
        set gated [new_net $tag]
        set source [driver $net]
        set inverse ""
        if {$source ne "" && [string match INV* [[[$source getInst] getMaster] getName]]} {
          set inverse [[lindex [input_terms [$source getInst]] 0] getNet]
        }
        if {$zero == 0} {
          # net & accept, or !inverse & accept = NOR2(inverse, refuse) where refuse is at hand
          set inst ""
          if {$spares} {
            set inst [gate $::eco1::kinds_and "" $tag $near [list $net $accept] $gated]
          }
          if {$inst eq "" && $spares && $inverse ne "" && $refuse ne ""} {
            set inst [gate $::eco1::kinds_nor "" $tag $near [list $inverse $refuse] $gated]
          }
          if {$inst eq ""} {
            gate {} $and_master ${tag}_and $near [list $net $accept] $gated
          }
        } else {
          # net | refuse, or !(inverse & accept) = NAND2(inverse, accept) where accept is at hand
          set inst ""
          if {$spares && $inverse ne "" && $accept ne ""} {
            set inst [gate $::eco1::kinds_nand "" $tag $near [list $inverse $accept] $gated]
          }
          if {$inst eq ""} {
            gate {} $or_master ${tag}_or $near [list $net $refuse] $gated
          }
        }
        foreach term $moved {
          connect $term $gated
        }
        incr index
      }
    }
    incr gate_total $index
    lappend gate_counts $p:$index
    puts "eco1: position $p: $region_sizes($p) share-only cells, [llength $points] gate points ([llength $first] on share registers) in $cluster groups"
  }

  set ::eco_touched_nets [lsort [dict keys $touched]]
  set ::eco_new_cells $created
  set ::eco_spare_cells $spares_used
  set ::eco_removed_cells {}
  set new_count [dict create]
  foreach name $created {
    dict incr new_count [[[$block findInst $name] getMaster] getName]
  }
  puts "eco1: gate points by position: $gate_counts, $gate_total in all"
  puts "eco1: cells used from spares ([llength $spares_used]): $spare_count"
  puts "eco1: cells created ([llength $created]): $new_count"
  puts "eco1: nets touched: [llength $::eco_touched_nets]"
}

eco1::run
