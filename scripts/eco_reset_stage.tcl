# Functional ECO: move the synchronous reset of some registers one stage later
#
# eco_reset_stage adds a register that samples a leaf reset, and gives the
# named registers that delayed reset in place of the leaf reset. It changes
# only logic that feeds those registers alone:
#  - the leaf reset's family is the register's output net and every net behind
#    buffers and inverters on it, each with its polarity;
#  - the cone of a target is the logic between its D pin and the registers or
#    ports behind it;
#  - a cone cell is the targets' own when each of its loads is a target's D pin
#    or another such cell;
#  - each input of such a cell on a family net moves to the delayed reset of
#    the same polarity.
# Cone cells that other registers share keep the leaf reset (in the block
# sequencer the start handshake reads it too), and the equivalence check of
# the routed netlist against the RTL decides whether the result is the RTL's.
# The new register is a scan flop, put on the scan chain ahead of the first
# target, and takes the first target's clock net.

proc eco_unescape {name} {
  string map {\\ ""} $name
}

proc eco_master_name {inst} {
  [$inst getMaster] getName
}

proc eco_is_register {inst} {
  regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [eco_master_name $inst]
}

proc eco_signal_iterms {inst io} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $io} {
      lappend result $iterm
    }
  }
  return $result
}

proc eco_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

# Nets behind buffers and inverters on a start net: dict net name -> polarity
# (0 for the start net's polarity, 1 for the inverse)
proc eco_net_family {start} {
  set family [dict create [$start getName] 0]
  set queue [list $start 0]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [eco_master_name $inst]
      if {[regexp {^(BUF|HB)} $master]} {
        set next $polarity
      } elseif {[regexp {^INV} $master]} {
        set next [expr {1 - $polarity}]
      } else {
        continue
      }
      foreach out [eco_signal_iterms $inst OUTPUT] {
        set out_net [$out getNet]
        if {$out_net eq "NULL" || [dict exists $family [$out_net getName]]} continue
        dict set family [$out_net getName] $next
        lappend queue $out_net $next
      }
    }
  }
  return $family
}

# Logic cells between the D pins of the targets and registers or ports
proc eco_cone {targets} {
  set cone [dict create]
  set queue {}
  foreach target $targets {
    lappend queue [[eco_pin $target D] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[eco_is_register $inst] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      foreach in [eco_signal_iterms $inst INPUT] {
        lappend queue [$in getNet]
      }
    }
  }
  return $cone
}

# Cone cells whose every load is a target's D pin or another such cell
proc eco_own_cells {cone targets} {
  set target_names {}
  foreach target $targets {
    lappend target_names [$target getName]
  }
  set own $cone
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [dict keys $own] {
      set inst [dict get $own $name]
      set keep 1
      foreach out [eco_signal_iterms $inst OUTPUT] {
        set net [$out getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
          set keep 0
        }
        foreach load [$net getITerms] {
          if {[[$load getMTerm] getIoType] ne "INPUT"} continue
          set load_inst [$load getInst]
          set load_name [$load_inst getName]
          if {$load_name in $target_names && [[$load getMTerm] getName] eq "D"} continue
          if {[dict exists $own $load_name]} continue
          set keep 0
        }
      }
      if {!$keep} {
        dict unset own $name
        set changed 1
      }
    }
  }
  return $own
}

# Inputs of the targets' own cells on the leaf reset's family, as a list of
# input and polarity; shared cells keep the leaf reset
proc eco_inputs_to_move {tag targets cone own family} {
  set moves {}
  dict for {name inst} $cone {
    foreach in [eco_signal_iterms $inst INPUT] {
      set net [$in getNet]
      if {$net eq "NULL" || ![dict exists $family [$net getName]]} continue
      if {[dict exists $own $name]} {
        lappend moves $in [dict get $family [$net getName]]
      } else {
        puts "eco $tag: shared cell $name ([eco_master_name $inst]) keeps the leaf reset on [[$in getMTerm] getName]"
      }
    }
  }
  if {![llength $moves]} {
    error "eco $tag: no cell of the targets' own reads the leaf reset"
  }

  # Every target must see the delayed reset
  foreach target $targets {
    set reached 0
    set single [eco_cone [list $target]]
    foreach {in polarity} $moves {
      if {[dict exists $single [[$in getInst] getName]]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      error "eco $tag: [$target getName] reads no moved reset"
    }
  }

  return $moves
}

# The QN net of the leaf reset register, once the new register's name is free
proc eco_leaf_reset {reset_flop new_name} {
  set block [ord::get_db_block]
  set reset_inst [$block findInst $reset_flop]
  if {$reset_inst eq "NULL" || $reset_inst eq ""} {
    error "eco: no register $reset_flop"
  }
  if {[$block findInst $new_name] ne "NULL" && [$block findInst $new_name] ne ""} {
    error "eco: $new_name is there already"
  }
  return [[eco_pin $reset_inst QN] getNet]
}

# Registers whose names match a pattern, sorted by name
proc eco_find_targets {pattern} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [eco_unescape [$inst getName]]] && [eco_is_register $inst]} {
      lappend targets $inst
    }
  }
  if {![llength $targets]} {
    error "eco: no register matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $targets]
}

# The ECO itself; returns the names of the nets that it changed
proc eco_reset_stage {reset_flop target_pattern new_name tag} {
  set reset_qn [eco_leaf_reset $reset_flop $new_name]
  set targets [eco_find_targets $target_pattern]
  set family [eco_net_family $reset_qn]
  set cone [eco_cone $targets]
  set own [eco_own_cells $cone $targets]
  puts "eco $tag: [llength $targets] targets, a cone of [dict size $cone] cells, [dict size $own] of them the targets' own, a reset family of [dict size $family] nets"

  set moves [eco_inputs_to_move $tag $targets $cone $own $family]
  lassign [eco_delay_register $reset_flop $reset_qn $targets $new_name $tag] qn_net true_net changed x y

  # Move the inputs: polarity 0 is the leaf register's QN, so it takes the new QN
  foreach {in polarity} $moves {
    set old [$in getNet]
    lappend changed $old
    $in disconnect
    if {$polarity == 0} {
      $in connect $qn_net
    } else {
      $in connect $true_net
    }
    puts "eco $tag: [[$in getInst] getName]/[[$in getMTerm] getName] from [$old getName] to [[$in getNet] getName]"
  }
  puts "eco $tag: added $new_name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um, moved [expr {[llength $moves] / 2}] inputs"
  return [eco_net_names $changed]
}

proc eco_net_names {nets} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  return [lsort -unique $names]
}

# The register that samples the leaf reset, on the clock and scan chain of the
# first target; returns its QN net, the inverse of that, the nets changed and
# the cells' location
proc eco_delay_register {reset_flop reset_qn targets new_name tag} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set first [lindex $targets 0]
  set x 0
  set y 0
  foreach target $targets {
    lassign [$target getLocation] tx ty
    incr x $tx
    incr y $ty
  }
  set x [expr {$x / [llength $targets]}]
  set y [expr {$y / [llength $targets]}]

  # New cells and nets are named in the unit of the leaf reset
  set unit [string range $reset_flop 0 [expr {[string last . $reset_flop] - 1}]]
  set prefix $unit.eco_${tag}
  set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
  set inv_master [$db findMaster INVx1_ASAP7_75t_R]
  set flop [odb::dbInst_create $block $flop_master $new_name]
  set d_inv [odb::dbInst_create $block $inv_master ${prefix}_d_inv]
  set d_net [odb::dbNet_create $block ${prefix}_d]
  set qn_net [odb::dbNet_create $block ${prefix}_qn]
  foreach inst [list $flop $d_inv] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  [eco_pin $d_inv A] connect $reset_qn
  [eco_pin $d_inv Y] connect $d_net
  [eco_pin $flop D] connect $d_net
  [eco_pin $flop QN] connect $qn_net
  [eco_pin $flop CLK] connect [[eco_pin $first CLK] getNet]
  set changed [list $reset_qn $d_net $qn_net [[eco_pin $first CLK] getNet]]

  # Scan: the new flop goes on the chain ahead of the first target
  set si_net [[eco_pin $first SI] getNet]
  set se_net [[eco_pin $first SE] getNet]
  [eco_pin $flop SI] connect $si_net
  [eco_pin $flop SE] connect $se_net
  [eco_pin $first SI] disconnect
  [eco_pin $first SI] connect $qn_net
  lappend changed $si_net $se_net

  # The delayed reset at its true polarity, for the inputs that read the leaf
  # reset inverted and for later ECOs (${prefix}_q)
  set q_inv [odb::dbInst_create $block $inv_master ${prefix}_q_inv]
  set true_net [odb::dbNet_create $block ${prefix}_q]
  $q_inv setLocation $x $y
  $q_inv setPlacementStatus PLACED
  [eco_pin $q_inv A] connect $qn_net
  [eco_pin $q_inv Y] connect $true_net
  lappend changed $true_net
  return [list $qn_net $true_net $changed $x $y]
}

# A new cell at a location, placed for legalization
# Its name must differ from every net's, since SPEF writes a net's inner nodes as
# NET:N and a reader takes those of a net named like a cell for that cell's pins.
proc eco_add_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Clear a count one stage after the leaf reset, where synthesis shares the
# count's clear with other registers so that inputs cannot simply move.
# Each target keeps its D logic (next, cleared while the leaf reset is low) and
# gains a wrapper: next' = count_rst & (next | (!leaf_rst & count)). As QN is
# the inverse of the value (so the leaf register's QN is high in reset), the
# wrapper is D' = (D | NOR(leaf_rst, QN)) & count_rst, one NOR2 and one OA21 a
# bit. Returns the changed nets.
proc eco_clear_hold {reset_flop target_pattern new_name tag} {
  set block [ord::get_db_block]
  set reset_qn [eco_leaf_reset $reset_flop $new_name]
  set targets [eco_find_targets $target_pattern]
  puts "eco $tag: [llength $targets] targets"

  lassign [eco_delay_register $reset_flop $reset_qn $targets $new_name $tag] qn_net true_net changed x y
  set unit [string range $reset_flop 0 [expr {[string last . $reset_flop] - 1}]]
  set prefix $unit.eco_${tag}

  # The leaf reset at its true polarity, next to the targets
  set leaf_inv [eco_add_cell INVx2_ASAP7_75t_R ${prefix}_leaf_inv $x $y]
  set leaf_net [odb::dbNet_create $block ${prefix}_leaf]
  [eco_pin $leaf_inv A] connect $reset_qn
  [eco_pin $leaf_inv Y] connect $leaf_net
  lappend changed $leaf_net

  # Wrap each target's D logic
  set index 0
  foreach target $targets {
    lassign [$target getLocation] tx ty
    set d_pin [eco_pin $target D]
    set d_old [$d_pin getNet]
    set keep [eco_add_cell NOR2xp33_ASAP7_75t_R ${prefix}_keep_$index $tx $ty]
    set wrap [eco_add_cell OA21x2_ASAP7_75t_R ${prefix}_wrap_$index $tx $ty]
    set keep_net [odb::dbNet_create $block ${prefix}_kept_$index]
    set d_new [odb::dbNet_create $block ${prefix}_d_$index]
    [eco_pin $keep A] connect $leaf_net
    [eco_pin $keep B] connect [[eco_pin $target QN] getNet]
    [eco_pin $keep Y] connect $keep_net
    [eco_pin $wrap A1] connect $d_old
    [eco_pin $wrap A2] connect $keep_net
    [eco_pin $wrap B] connect $true_net
    [eco_pin $wrap Y] connect $d_new
    $d_pin disconnect
    $d_pin connect $d_new
    lappend changed $d_old $keep_net $d_new [[eco_pin $target QN] getNet]
    puts "eco $tag: [$target getName]/D from [$d_old getName] through ${prefix}_wrap_$index"
    incr index
  }

  puts "eco $tag: added $new_name and [expr {2 * [llength $targets] + 3}] cells"
  return [eco_net_names $changed]
}
