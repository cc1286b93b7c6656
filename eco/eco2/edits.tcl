# ECO 2 of dce_x: the split remainder goes to pass (k mod 4) at position k, in
# place of pass 0 (the specification, Pass splitter and ECO provisions).
#
# Sourced in a session that holds the routed database of dce_x, with fill
# removed and the SDC read. The script edits the netlist only: it neither
# routes, legalizes nor writes. It leaves two lists for the stage:
#   ::eco_touched_nets  nets whose pins changed (new nets included)
#   ::eco_new_cells     instances that it created, to be legalized
# and ::eco_spare_cells, ::eco_removed_cells, ::eco_rewired_cells for the record.
#
# The base netlist decodes row_pass == 0 once, near the row_pass registers, and
# buffers that select to the 64 positions. The script finds the decode by the
# registers that its cone starts and ends at (u_staging.row_pass and
# u_splitter.share_dose), never by generated names:
#   1. The fan-in cone of each position's seven share_dose registers.
#   2. Select nets: nets in those cones whose value depends on row_pass alone.
#      Their loads in position logic are the select pins. Each select net must
#      read (row_pass == 0) or its complement, or the script stops.
#   3. For each class j = k mod 4 of 1, 2 and 3, one decode of row_pass == j in
#      the polarity that the pins read: a NAND2 (row_pass != j) or a NOR2
#      (row_pass == j) of the register outputs, with an inverter where a bit
#      is needed in the other polarity. These are new SLVT cells of double
#      drive beside the row_pass registers, not spares: a decode of the
#      spare groups' RVT single-drive cells missed setup under coupling by
#      up to 75 ps (run 16), one of new cells kept 115 ps. The spares stay
#      tied, for a later metal-only change.
#   4. Each decode reaches its pins through a root buffer and buffers, one for
#      each cluster of at most eco2::cluster_size pins, placed at the
#      cluster's centre; these are new cells too.
#   5. The select pins of positions with k mod 4 = j move to decode j. Class 0
#      keeps the base decode and tree; a tree cell left without loads is
#      removed.
# New flops: none. The new function is combinational in row_pass and the row's
# dose, which the same registers hold in the same cycle as before.

namespace eval eco2 {
  variable cluster_size 8
  variable buffer_master BUFx4_ASAP7_75t_SL
  variable root_master BUFx6f_ASAP7_75t_SL
  variable inverter_master INVx3_ASAP7_75t_SL
  variable nand_master NAND2x2_ASAP7_75t_SL
  variable nor_master NOR2x2_ASAP7_75t_SL
  variable positions 64
  variable share_bits 7
  variable prefix eco2
}

# The netlist-edit procedures shared by the ECOs, and their state (touched,
# created, supply_reference), stand in flow/lib/netlist_edits.tcl.
source [file join $::flow_root lib netlist_edits.tcl]
namespace eval eco2 {
  namespace import ::netedit::*
}

proc eco2::output_term {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend found $term
    }
  }
  if {[llength $found] != 1} {
    error "eco2: [$inst getName] has [llength $found] outputs, expected one"
  }
  return [lindex $found 0]
}

proc eco2::is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock]}]
}

# REGISTERS
# u_staging.row_pass[b] and u_splitter.share_dose[i] by their RTL names.
proc eco2::find_registers {} {
  variable pass_regs
  variable dose_regs
  variable positions
  variable share_bits
  array unset pass_regs
  array unset dose_regs
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [norm [$inst getName]]
    if {[regexp {^u_staging\.row_pass\[([0-9]+)\](\$|$)} $name -> bit]} {
      if {[info exists pass_regs($bit)]} {
        error "eco2: two registers for u_staging.row_pass\[$bit\]"
      }
      set pass_regs($bit) $inst
    } elseif {[regexp {^u_splitter\.share_dose\[([0-9]+)\](\$|$)} $name -> bit]} {
      if {[info exists dose_regs($bit)]} {
        error "eco2: two registers for u_splitter.share_dose\[$bit\]"
      }
      set dose_regs($bit) $inst
    }
  }
  if {[lsort [array names pass_regs]] ne {0 1}} {
    error "eco2: u_staging.row_pass registers found: [lsort [array names pass_regs]], expected bits 0 and 1"
  }
  set count [expr {$positions * $share_bits}]
  if {[array size dose_regs] != $count} {
    error "eco2: [array size dose_regs] u_splitter.share_dose registers found, expected $count"
  }
  for {set i 0} {$i < $count} {incr i} {
    if {![info exists dose_regs($i)]} {
      error "eco2: no register for u_splitter.share_dose\[$i\]"
    }
  }
}

# The bit of share_dose that a register holds, or -1.
proc eco2::dose_bit {inst} {
  if {[regexp {^u_splitter\.share_dose\[([0-9]+)\](\$|$)} [norm [$inst getName]] -> bit]} {
    return $bit
  }
  return -1
}

# Bit b of row_pass and its polarity at a register output.
proc eco2::pass_output {term} {
  variable pass_regs
  set inst [$term getInst]
  foreach bit {0 1} {
    if {$inst eq $pass_regs($bit)} {
      set pin [[$term getMTerm] getName]
      switch -- $pin {
        Q { return [list $bit 1] }
        QN { return [list $bit 0] }
        default { error "eco2: [norm [$inst getName]] drives from pin $pin" }
      }
    }
  }
  return ""
}

# CONES
# Logic cells in the fan-in cone of a register's D pin, through logic cells up
# to registers, macros and ports.
proc eco2::cone {term} {
  set cells {}
  set seen [dict create]
  set stack [list [$term getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || $net eq "" || [dict exists $seen [$net getName]]} {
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
    lappend cells $inst
    foreach input [input_terms $inst] {
      lappend stack [$input getNet]
    }
  }
  return $cells
}

# Registers and ports that a cell's outputs reach, through logic cells.
proc eco2::fanout_ends {inst} {
  set ends {}
  set seen [dict create]
  set stack [list $inst]
  while {[llength $stack] > 0} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      set net [$out getNet]
      if {[llength [$net getBTerms]] > 0} {
        lappend ends port
      }
      foreach load [loads $net] {
        set next [$load getInst]
        if {![is_logic $next]} {
          lappend ends [list $next [[$load getMTerm] getName]]
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend stack $next
        }
      }
    }
  }
  return $ends
}

# Whether a net's value follows from row_pass alone, through logic cells.
proc eco2::pass_only {net} {
  variable pass_only_memo
  set name [$net getName]
  if {[info exists pass_only_memo($name)]} {
    return $pass_only_memo($name)
  }
  set pass_only_memo($name) 0
  set source [driver $net]
  if {$source eq ""} {
    return 0
  }
  if {[pass_output $source] ne ""} {
    set pass_only_memo($name) 1
    return 1
  }
  set inst [$source getInst]
  if {![is_logic $inst]} {
    return 0
  }
  set pass_only_memo($name) [cell_pass_only $inst]
  return $pass_only_memo($name)
}

proc eco2::cell_pass_only {inst} {
  set inputs [input_terms $inst]
  if {[llength $inputs] == 0} {
    return 0
  }
  foreach input $inputs {
    if {[$input getNet] eq "NULL" || ![pass_only [$input getNet]]} {
      return 0
    }
  }
  return 1
}

# The value of a net that follows from row_pass alone, for pass value p.
proc eco2::function_of {master pin} {
  variable functions
  set key $master/$pin
  if {![info exists functions($key)]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$port eq ""} {
      error "eco2: no Liberty pin $key"
    }
    set text [get_property $port function]
    if {$text eq "" || [regexp {['^]} $text]} {
      error "eco2: function of $key not read: '$text'"
    }
    set functions($key) $text
  }
  return $functions($key)
}

proc eco2::value {net p} {
  variable value_memo
  set key [$net getName]/$p
  if {[info exists value_memo($key)]} {
    return $value_memo($key)
  }
  set source [driver $net]
  set pass [pass_output $source]
  if {$pass ne ""} {
    lassign $pass bit polarity
    set result [expr {(($p >> $bit) & 1) == $polarity}]
  } else {
    set inst [$source getInst]
    set text [function_of [[$inst getMaster] getName] [[$source getMTerm] getName]]
    set values {}
    foreach input [input_terms $inst] {
      lappend values [[$input getMTerm] getName] [value [$input getNet] $p]
    }
    set expression ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+()]|\s+} $text] {
      switch -regexp -- $token {
        {^\s+$} { }
        {^\*$} { append expression " && " }
        {^\+$} { append expression " || " }
        {^[!()]$} { append expression $token }
        default {
          if {![dict exists $values $token]} {
            error "eco2: $token of [[$inst getMaster] getName] is no input"
          }
          append expression [dict get $values $token]
        }
      }
    }
    if {[string length [regsub -all {[A-Za-z_0-9!*+()\s]} $text ""]] != 0} {
      error "eco2: function '$text' not read"
    }
    set result [expr ($expression) ? 1 : 0]
  }
  set value_memo($key) $result
  return $result
}

# A net of row_pass bit b in a polarity: the register's own output, or a new
# inverter on it.
proc eco2::pass_net {bit polarity} {
  variable pass_regs
  variable pass_nets
  variable prefix
  variable inverter_master
  if {[info exists pass_nets($bit,$polarity)]} {
    return $pass_nets($bit,$polarity)
  }
  foreach term [$pass_regs($bit) getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lassign [pass_output $term] b p
      set pass_nets($bit,$p) [$term getNet]
    }
  }
  if {![info exists pass_nets($bit,$polarity)]} {
    set other [expr {1 - $polarity}]
    if {![info exists pass_nets($bit,$other)]} {
      error "eco2: row_pass\[$bit\] drives no net"
    }
    set inverter [new_cell $inverter_master ${prefix}_row_pass${bit}_inv [centre $pass_regs($bit)]]
    set net [new_net ${prefix}_row_pass${bit}_[expr {$polarity ? "p" : "n"}]]
    connect [$inverter findITerm A] $pass_nets($bit,$other)
    connect [output_term $inverter] $net
    set pass_nets($bit,$polarity) $net
  }
  return $pass_nets($bit,$polarity)
}

# Decode of row_pass == j (polarity 1) or != j (polarity 0).
proc eco2::decode {j polarity near} {
  variable prefix
  variable nand_master
  variable nor_master
  # row_pass != j is NAND(x0, x1), x_b = p_b where bit b of j is 1, else ~p_b;
  # row_pass == j is NOR of their complements.
  if {$polarity == 0} {
    set gate [new_cell $nand_master ${prefix}_decode${j}_ne $near]
    set invert 0
  } else {
    set gate [new_cell $nor_master ${prefix}_decode${j}_eq $near]
    set invert 1
  }
  set inputs [input_terms $gate]
  if {[llength $inputs] != 2} {
    error "eco2: [$gate getName] has [llength $inputs] inputs"
  }
  foreach bit {0 1} term $inputs {
    set level [expr {(($j >> $bit) & 1) ^ $invert}]
    connect $term [pass_net $bit $level]
  }
  set net [new_net ${prefix}_pass${j}_[expr {$polarity ? "eq" : "ne"}]]
  connect [output_term $gate] $net
  return $net
}

proc eco2::remove_dead_cells {inst_names} {
  variable removed
  set block [ord::get_db_block]
  set stack $inst_names
  while {[llength $stack] > 0} {
    set name [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[output_term $inst] getNet]
    if {$net ne "NULL" && ([llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    foreach input [input_terms $inst] {
      set in_net [$input getNet]
      if {$in_net ne "NULL"} {
        touch $in_net
        set source [driver $in_net]
        if {$source ne "" && [is_logic [$source getInst]]} {
          lappend stack [[$source getInst] getName]
        }
      }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      upvar #0 ::netedit::touched touched
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

# MAIN
proc eco2::run {} {
  variable positions
  variable share_bits
  variable dose_regs
  variable cluster_size
  variable buffer_master
  variable root_master
  variable prefix
  upvar #0 ::netedit::touched touched
  set touched [dict create]
  upvar #0 ::netedit::created created
  set created {}
  variable removed {}
  variable spares_used {}
  set rewired {}
  variable pass_only_memo
  variable value_memo
  variable pass_nets
  array unset pass_only_memo
  array unset value_memo
  array unset pass_nets

  find_registers
  set ::netedit::supply_reference $::eco2::pass_regs(0)

  # Positions of each logic cell in the splitter's cones
  set owners [dict create]
  for {set k 0} {$k < $positions} {incr k} {
    set cells {}
    for {set b 0} {$b < $share_bits} {incr b} {
      set reg $dose_regs([expr {$k * $share_bits + $b}])
      set d [$reg findITerm D]
      if {$d eq "NULL"} {
        error "eco2: [norm [$reg getName]] has no D pin"
      }
      # A select that reaches D directly makes the register its own select pin.
      if {[pass_only [$d getNet]]} {
        dict lappend owners [$reg getName] $k
      }
      lappend cells {*}[cone $d]
    }
    foreach inst [lsort -unique $cells] {
      dict lappend owners [$inst getName] $k
    }
  }

  # Select pins: loads outside the row_pass-only logic on row_pass-only nets
  set block [ord::get_db_block]
  set pins {}
  set checked [dict create]
  set tree_cells {}
  set base_nets [dict create]
  dict for {name ks} $owners {
    set inst [$block findInst $name]
    if {[is_logic $inst] && [cell_pass_only $inst]} {
      lappend tree_cells $name
      continue
    }
    set classes [lsort -unique [lmap k $ks {expr {$k % 4}}]]
    set terms [expr {[is_logic $inst] ? [input_terms $inst] : [list [$inst findITerm D]]}]
    foreach term $terms {
      set net [$term getNet]
      if {$net eq "NULL" || ![pass_only $net]} {
        continue
      }
      set table [lmap p {0 1 2 3} {value $net $p}]
      lassign $table t0 t1 t2 t3
      if {$t1 != $t2 || $t2 != $t3 || $t0 == $t1} {
        error "eco2: [norm $name]/[[$term getMTerm] getName] reads a select of row_pass {$table}, not row_pass == 0"
      }
      if {[llength $classes] != 1} {
        error "eco2: [norm $name] serves positions [lsort -integer -unique $ks] of several classes"
      }
      if {[is_logic $inst] && ![dict exists $checked $name]} {
        # The cell must feed only the D pins of share_dose registers of its
        # class, or moving its select would change other logic too.
        dict set checked $name 1
        foreach end [fanout_ends $inst] {
          if {$end eq "port"} {
            error "eco2: [norm $name] reads the select and also feeds a port"
          }
          lassign $end reg pin
          set bit [dose_bit $reg]
          if {$pin ne "D" || $bit < 0 || ($bit / $share_bits) % 4 != [lindex $classes 0]} {
            error "eco2: [norm $name] reads the select and also feeds [norm [$reg getName]]/$pin"
          }
        }
      }
      lappend pins [list $term [lindex $classes 0] $t0 [centre $inst]]
      dict set base_nets [$net getName] 1
    }
  }
  if {[llength $pins] == 0} {
    error "eco2: no select pin found in the splitter's cones"
  }
  set class_count [dict create 0 0 1 0 2 0 3 0]
  foreach pin $pins {
    dict incr class_count [lindex $pin 1]
  }
  puts "eco2: [llength $pins] select pins on [dict size $base_nets] nets behind [llength $tree_cells] decode and tree cells; pins by class k mod 4: $class_count"
  foreach class {0 1 2 3} {
    if {[dict get $class_count $class] == 0} {
      error "eco2: no select pin in class $class"
    }
  }

  # For each class and polarity: a decode, cluster buffers, and the pins
  set pass_centre [centre $::eco2::pass_regs(0)]
  foreach class {1 2 3} {
    foreach polarity {0 1} {
      set group {}
      foreach pin $pins {
        lassign $pin term c p location
        if {$c == $class && $p == $polarity} {
          lappend group [list [lindex $location 0] [lindex $location 1] $term]
        }
      }
      if {[llength $group] == 0} {
        continue
      }
      set decode_net [decode $class $polarity $pass_centre]
      set tag ${prefix}_pass${class}_[expr {$polarity ? "eq" : "ne"}]
      if {$root_master ne ""} {
        # A root buffer beside the decode gate drives the cluster buffers.
        set root [new_cell $root_master ${tag}_root_buf [centre [[driver $decode_net] getInst]]]
        connect [lindex [input_terms $root] 0] $decode_net
        set decode_net [new_net ${tag}_root]
        connect [output_term $root] $decode_net
      }
      set group [lsort -integer -index 0 [lsort -integer -index 1 $group]]
      set clusters [expr {([llength $group] + $cluster_size - 1) / $cluster_size}]
      set per [expr {double([llength $group]) / $clusters}]
      for {set c 0} {$c < $clusters} {incr c} {
        set members [lrange $group [expr {int(round($c * $per))}] [expr {int(round(($c + 1) * $per)) - 1}]]
        set sx 0
        set sy 0
        foreach member $members {
          incr sx [lindex $member 0]
          incr sy [lindex $member 1]
        }
        set location [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        set buffer [new_cell $buffer_master ${tag}_${c}_buf $location]
        connect [lindex [input_terms $buffer] 0] $decode_net
        set net [new_net ${tag}_$c]
        connect [output_term $buffer] $net
        foreach member $members {
          connect [lindex $member 2] $net
          lappend rewired [[[lindex $member 2] getInst] getName]
        }
      }
    }
  }

  # Base tree cells left without loads
  remove_dead_cells $tree_cells

  set ::eco_touched_nets [lsort [dict keys $touched]]
  set ::eco_new_cells $created
  set ::eco_spare_cells $spares_used
  set ::eco_removed_cells $removed
  set ::eco_rewired_cells [lsort -unique $rewired]
  puts "eco2: cells used from spares ([llength $spares_used]): $spares_used"
  puts "eco2: cells created ([llength $created]): $created"
  puts "eco2: cells removed ([llength $removed]): $removed"
  puts "eco2: select pins moved: [llength $rewired] on [llength $::eco_rewired_cells] cells of the positions with k mod 4 > 0"
  puts "eco2: nets touched ([llength $::eco_touched_nets]): $::eco_touched_nets"
}

eco2::run
