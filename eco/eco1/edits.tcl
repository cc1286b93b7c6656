# ECO 1 of dce_lane: a pixel under a weak beamlet with w below 128 refuses
# every share as well (the specification, Residual and spill, Phase 2, and ECO
# provisions). Revision 2 of the lane holds the accept gate in its netlist, so
# the ECO changes the decode of the gate's enable and nothing else.
#
# Sourced in a session that holds the routed database of dce_lane, with fill
# removed and the SDC read. The script edits the netlist only: it neither
# routes, legalizes nor writes. It leaves these lists for the stage:
#   ::eco_touched_nets   nets whose pins changed (new nets included)
#   ::eco_new_cells      instances that it created, to be legalized
#   ::eco_spare_cells    spare instances that it connected
#   ::eco_removed_cells  instances that it removed (none)
#
# Every cell is found from register and instance names that come from the
# RTL, never from generated names. For each position p of the lane:
#   1. The registers of p at c3: u_phase1.accept_q, u_phase1.state_out[1:0]
#      and u_phase1.fraction_out[7]. Each has only an inverted output (QN).
#   2. The gate cells of p: u_phase2.u_own_gate.* and, in the positions that
#      take a bus slot, u_phase2.g_slot_gate.u_slot_gate.*, each of two
#      inputs.
#   3. The enable tree of p: the buffers and inverters that the layout put
#      between accept_q's QN and the gates. Every gate cell must take exactly
#      one input from it, in the polarity of accept, or the script stops.
#   4. The decode of p:
#         weak = NOR2(!state[1], !state[0])           (state is weak, 3)
#         accept_eco = AOI21(weak, !w[7], !accept)    accept && !(weak && !w[7])
#      and, where a part of the tree needs the complement, an INV of it. The
#      NOR2 belongs at the two state registers, the AOI21 and the INV at the
#      gates. Each is a new cell there, or, where eco1::use_spares is 1, the
#      nearest free spare of its kind within eco1::spare_reach um of that
#      point, else a new cell. The registers of a position lie up to 40 um
#      apart and have single-drive outputs, so an input whose source lies
#      farther than eco1::far_reach um from the AOI21 takes a new buffer at
#      the source; without these, coupling on the long wires cost up to
#      100 ps.
#   5. The gate enables move onto the decode: a gate input on the tree, or a
#      tree cell whose loads are all gate inputs (directly or through more
#      such cells), is taken off the tree and put on accept_eco, or on its
#      complement where the tree cell inverts. Tree cells that also feed other
#      loads (the scan chain's shift input, which must keep reading accept_q)
#      stay on accept_q, and only their gate loads move. Where more than
#      eco1::direct_loads gate inputs would hang on the decode itself, they
#      take a new buffer at the gates.
# No register is added: the decode reads the registers that the stage already
# holds. The counts of spares and new cells, by master, are printed at the end.

namespace eval eco1 {
  variable prefix eco1
  variable positions 16
  variable slot_positions {0 1 14 15}
  variable gate_bits 10
  variable spare_reach 10.0
  # The decode takes new cells, not spares (0): the spares are RVT single-
  # drive cells, and under coupling a decode built from them missed setup on
  # the accept gates' enables by 33 to 36 ps (run 16), where one of new SLVT
  # cells kept 23 ps. The spares stay tied, for a later metal-only change.
  variable use_spares 0
  # New cells, where no spare is taken
  variable nor_master NOR2x1_ASAP7_75t_SL
  variable aoi_master AOI21x1_ASAP7_75t_SL
  variable inv_master INVx2_ASAP7_75t_SL
  # Gate inputs that the decode would drive directly beyond this many go
  # through a new buffer at the gates: the spares are single-drive cells.
  variable direct_loads 4
  variable buffer_master BUFx4f_ASAP7_75t_SL
  # A decode input whose register lies farther than this many um from the
  # cell that reads it takes a new buffer beside the register: the registers
  # are single-drive cells, and coupling slows a long wire behind them.
  variable far_reach 8.0
}

# The netlist-edit procedures shared by the ECOs, and their state (touched,
# created, supply_reference), stand in flow/lib/netlist_edits.tcl.
source [file join $::flow_root lib netlist_edits.tcl]
namespace eval eco1 {
  namespace import ::netedit::*
}

proc eco1::output_term {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend found $term
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [norm [$inst getName]] has [llength $found] outputs, expected one"
  }
  return [lindex $found 0]
}

proc eco1::is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock]}]
}

# A buffer (+1) or an inverter (-1) of the kit, else 0.
proc eco1::polarity_of {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUFx|HB)} $master]} {
    return 1
  }
  if {[regexp {^INVx} $master]} {
    return -1
  }
  return 0
}

# REGISTERS
proc eco1::find_registers {} {
  variable registers
  array unset registers
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set base [lindex [split [norm [$inst getName]] \$] 0]
    if {[info exists registers($base)]} {
      error "eco1: two registers for $base"
    }
    set registers($base) $inst
  }
}

# The net of a register's QN output, which carries its complement.
proc eco1::complement_net {name} {
  variable registers
  if {![info exists registers($name)]} {
    error "eco1: no register $name"
  }
  set inst $registers($name)
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [[$term getMTerm] getName] ne "QN"} {
      error "eco1: $name has an output [[$term getMTerm] getName]; only QN is expected"
    }
  }
  set qn [$inst findITerm QN]
  if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
    error "eco1: $name drives no net from QN"
  }
  return [$qn getNet]
}

# GATE CELLS
proc eco1::gate_cells {p} {
  variable slot_positions
  variable gate_bits
  set own {}
  set slot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [norm [$inst getName]]
    if {[string match "g_position\\\[$p\\\].u_phase2.u_own_gate.*" $name]} {
      lappend own $inst
    } elseif {[string match "g_position\\\[$p\\\].u_phase2.g_slot_gate.u_slot_gate.*" $name]} {
      lappend slot $inst
    }
  }
  set slots [expr {[lsearch -exact $slot_positions $p] >= 0 ? $gate_bits : 0}]
  if {[llength $own] != $gate_bits || [llength $slot] != $slots} {
    error "eco1: position $p has [llength $own] own and [llength $slot] slot gate cells, expected $gate_bits and $slots"
  }
  foreach inst [concat $own $slot] {
    if {[llength [input_terms $inst]] != 2 || ![string match AND2x* [[$inst getMaster] getName]]} {
      error "eco1: gate cell [norm [$inst getName]] is a [[$inst getMaster] getName], expected a two-input AND"
    }
  }
  return [concat $own $slot]
}

# ENABLE TREE
# From a net of polarity sign (1: accept, -1: its complement), the loads in
# the tree: a list of {term sign kind}, kind gate (a gate input), pure (a tree
# cell whose loads are all gate inputs, through pure cells) or mixed (a tree
# cell with other loads too), or other. Returns whether every load below the
# net is a gate input.
proc eco1::walk_tree {net sign gates result_var} {
  upvar $result_var result
  set all_gates 1
  foreach term [loads $net] {
    set inst [$term getInst]
    if {[dict exists $gates [$inst getName]]} {
      if {$sign != 1} {
        error "eco1: gate cell [norm [$inst getName]] takes the complement of accept"
      }
      lappend result [list $term $sign gate]
      continue
    }
    set kind [polarity_of $inst]
    if {$kind == 0 || ![is_logic $inst]} {
      lappend result [list $term $sign other]
      set all_gates 0
      continue
    }
    set below {}
    set pure [walk_tree [[output_term $inst] getNet] [expr {$sign * $kind}] $gates below]
    if {$pure} {
      lappend result [list $term $sign pure]
    } else {
      lappend result [list $term $sign mixed] {*}$below
      set all_gates 0
    }
  }
  return $all_gates
}

# The gate cells that a tree reaches, through pure cells at any depth (the
# repairs may have put a buffer tree of several levels on an enable)
proc eco1::reached_gates {tree gates reached_var} {
  upvar $reached_var reached
  foreach entry $tree {
    lassign $entry term sign kind
    if {$kind eq "gate"} {
      dict set reached [[$term getInst] getName] 1
    } elseif {$kind eq "pure"} {
      set below {}
      walk_tree [[output_term [$term getInst]] getNet] [expr {$sign * [polarity_of [$term getInst]]}] $gates below
      reached_gates $below $gates reached
    }
  }
}

# SPARES
proc eco1::collect_spares {} {
  variable spare_pool {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [norm [$inst getName]]
    if {[string match spare_* $name] && [is_logic $inst] && [spare_is_free $inst]} {
      lappend spare_pool $inst
    }
  }
}

# The nearest free spare of a kind (NOR2, AOI21, INV) within spare_reach um of
# a point, with its inputs taken off the tie net; "" if there is none.
proc eco1::take_spare {kind near} {
  variable spare_pool
  variable spares_used
  variable spare_reach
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

# A cell of a kind: a spare if one is free, else a new cell of the master. pins
# pairs each input pin with its net.
proc eco1::place_gate {kind master name near pins out_net} {
  variable new_count
  variable use_spares
  set inst [expr {$use_spares ? [take_spare $kind $near] : ""}]
  if {$inst eq ""} {
    set inst [new_cell $master $name $near]
    dict incr new_count $master
  }
  foreach {pin net} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      error "eco1: [[$inst getMaster] getName] has no pin $pin"
    }
    connect $term $net
  }
  connect [output_term $inst] $out_net
  return $inst
}

# A net that a cell at point to reads from a source at point from: the net
# itself where they are near, else the output of a new buffer at the source.
proc eco1::drive_far {net from to name} {
  variable far_reach
  variable buffer_master
  set limit [expr {$far_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[distance $from $to] <= $limit} {
    return $net
  }
  set far [new_net ${name}_far]
  set inst [new_cell $buffer_master ${name}_drive $from]
  connect [$inst findITerm A] $net
  connect [output_term $inst] $far
  dict incr ::eco1::new_count $buffer_master
  return $far
}

proc eco1::mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

proc eco1::centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set n [llength $insts]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# MAIN
proc eco1::run {} {
  variable prefix
  variable positions
  variable nor_master
  variable aoi_master
  variable inv_master
  upvar #0 ::netedit::supply_reference supply_reference
  upvar #0 ::netedit::touched touched
  set touched [dict create]
  upvar #0 ::netedit::created created
  set created {}
  variable spares_used {}
  variable new_count [dict create]

  find_registers
  collect_spares
  set supply_reference $::eco1::registers(g_position\[0\].u_phase1.accept_q)
  puts "eco1: $positions positions, [llength $::eco1::spare_pool] free spare gates"

  set moved_total 0
  for {set p 0} {$p < $positions} {incr p} {
    set stem g_position\[$p\].u_phase1
    set accept_n [complement_net $stem.accept_q]
    set state1_n [complement_net $stem.state_out\[1\]]
    set state0_n [complement_net $stem.state_out\[0\]]
    set w7_n [complement_net $stem.fraction_out\[7\]]

    set cells [gate_cells $p]
    set gates [dict create]
    foreach inst $cells {
      dict set gates [$inst getName] 1
    }
    set tree {}
    walk_tree $accept_n -1 $gates tree
    set reached [dict create]
    reached_gates $tree $gates reached
    if {[dict size $reached] != [llength $cells]} {
      error "eco1: position $p: the enable tree reaches [dict size $reached] of [llength $cells] gate cells"
    }

    # The decode: the NOR2 at the state registers, the AOI21 at the gates,
    # and a buffer beside each far register
    set gates_at [centroid $cells]
    set state_at [centroid [list $::eco1::registers($stem.state_out\[1\]) $::eco1::registers($stem.state_out\[0\])]]
    set w7_at [centre $::eco1::registers($stem.fraction_out\[7\])]
    set accept_at [centre $::eco1::registers($stem.accept_q)]
    set tag ${prefix}_p$p
    set weak [new_net ${tag}_weak]
    set accept_eco [new_net ${tag}_accept]
    place_gate NOR2 $nor_master ${tag}_nor $state_at [list A $state1_n B $state0_n] $weak
    set weak_in [drive_far $weak $state_at $gates_at ${tag}_weak]
    set w7_in [drive_far $w7_n $w7_at $gates_at ${tag}_w7]
    set accept_in [drive_far $accept_n $accept_at $gates_at ${tag}_refused]
    place_gate AOI21 $aoi_master ${tag}_aoi $gates_at [list A1 $weak_in A2 $w7_in B $accept_in] $accept_eco
    set near $gates_at
    set refuse_eco ""

    # The enables move. Gate inputs beyond direct_loads go through a buffer.
    set direct [llength [lsearch -all -index 2 $tree gate]]
    set gate_net $accept_eco
    if {$direct > $::eco1::direct_loads} {
      set gate_net [new_net ${tag}_accept_buffered]
      set inst [new_cell $::eco1::buffer_master ${tag}_buf $gates_at]
      connect [$inst findITerm A] $accept_eco
      connect [output_term $inst] $gate_net
      dict incr ::eco1::new_count $::eco1::buffer_master
    }
    set moved 0
    foreach entry $tree {
      lassign $entry term sign kind
      if {$kind ni {gate pure}} {
        continue
      }
      if {$sign == 1} {
        connect $term [expr {$kind eq "gate" ? $gate_net : $accept_eco}]
      } else {
        if {$refuse_eco eq ""} {
          set refuse_eco [new_net ${tag}_refuse]
          place_gate INV $inv_master ${tag}_inv $near [list A $accept_eco] $refuse_eco
        }
        connect $term $refuse_eco
      }
      incr moved
    }
    set moved_total [expr {$moved_total + $moved}]
    puts "eco1: position $p: [llength $cells] gate cells, $moved loads moved onto the decode[expr {$refuse_eco eq "" ? "" : ", one through its complement"}]"
  }

  set ::eco_touched_nets [lsort [dict keys $touched]]
  set ::eco_new_cells $created
  set ::eco_spare_cells $spares_used
  set ::eco_removed_cells {}
  set spare_masters [dict create]
  foreach name $spares_used {
    dict incr spare_masters [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  puts "eco1: spares connected ([llength $spares_used]): $spare_masters"
  puts "eco1: cells created ([llength $created]): $new_count"
  puts "eco1: loads moved: $moved_total; nets touched: [llength $::eco_touched_nets]"
}

eco1::run
