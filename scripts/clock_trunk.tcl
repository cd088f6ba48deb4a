# Clock trunk
#
# Moves the sinks of the core_clk port onto one buffer a region, placed at the
# centre of the region's sinks, and drives these from a root buffer at the port
# with repeaters on long runs. The tree builder then works below the region
# buffers. Regions follow the floorplan: two halves of the bank array, the west
# memory array, the lane band with the west foot, and the notch corner.

set clock_trunk_nets {}

proc clock_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_region {x y bounds} {
  dict for {name box} $bounds {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return lane
}

proc clock_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# insert_buffer returns the instance as a timing or a database object
proc clock_inst_of {block result} {
  if {[catch {get_full_name $result} name]} {
    set name [$result getName]
  }
  return [$block findInst $name]
}

proc clock_net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Build the trunk and return the region nets
proc clock_trunk {port buffer} {
  global clock_trunk_nets trunk_repeat_distance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root_net [[$block findBTerm $port] getNet]

  # Region bounds from the memories
  set bank_x0 1e12
  set bank_x1 0
  set bank_y1 0
  set tall_x1 0
  set tall_y0 1e12
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram_256x64"} {
      set bank_x0 [expr {min($bank_x0, [$box xMin])}]
      set bank_x1 [expr {max($bank_x1, [$box xMax])}]
      set bank_y1 [expr {max($bank_y1, [$box yMax])}]
    } elseif {$master eq "fakeram_256x128"} {
      set tall_x1 [expr {max($tall_x1, [$box xMax])}]
      set tall_y0 [expr {min($tall_y0, [$box yMin])}]
    }
  }
  set die [$block getDieArea]
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set notch_x [[$blockage getBBox] xMin]
      set notch_y [[$blockage getBBox] yMin]
    }
  }
  set bank_mid [expr {($bank_x0 + $bank_x1) / 2}]
  set bounds [dict create \
    bank_west [list $bank_x0 0 $bank_mid $bank_y1] \
    bank_east [list $bank_mid 0 [$die xMax] $bank_y1] \
    memory [list 0 $tall_y0 $tall_x1 [$die yMax]] \
    corner [list $tall_x1 $notch_y $notch_x [$die yMax]]]

  # Group the sinks
  set groups [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [clock_point $iterm] x y
    dict lappend groups [clock_region $x $y $bounds] $iterm
  }

  # Root buffer at the port
  set pin_box [[$block findBTerm $port] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set root [insert_buffer -buffer_cell $buffer -net [$root_net getName] \
    -location [list [expr {$port_x - 3.0}] [expr {$port_y - 3.0}]] -buffer_name clock_trunk_root -net_name clock_trunk_root]
  set root_inst [clock_inst_of $block $root]
  set trunk_net [clock_net_of $root_inst Y]
  lappend clock_trunk_nets [$root_net getName] [$trunk_net getName]
  lassign [clock_point [$root_inst findITerm Y]] root_x root_y

  # One buffer a region, at the centre of its sinks
  set region_nets {}
  dict for {region iterms} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach iterm $iterms {
      lassign [clock_point $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [clock_pin_name $iterm]]
    }
    set cx [expr {$sum_x / [llength $iterms] / $dbu}]
    set cy [expr {$sum_y / [llength $iterms] / $dbu}]
    if {$cx * $dbu > $notch_x && $cy * $dbu > $notch_y} {
      set cy [expr {double($notch_y) / $dbu - 3.0}]
    }
    set head [insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $cx $cy] \
      -buffer_name clock_trunk_$region -net_name clock_region_$region]
    set head_inst [clock_inst_of $block $head]
    lappend region_nets [[clock_net_of $head_inst Y] getName]
    puts "clock_trunk: region $region, [llength $iterms] sinks, buffer at ([format %.1f $cx], [format %.1f $cy])"

    # Repeaters on long runs from the root
    set distance [expr {(abs($cx * $dbu - $root_x) + abs($cy * $dbu - $root_y)) / $dbu}]
    set repeats [expr {int($distance / $trunk_repeat_distance)}]
    set load [$head_inst findITerm A]
    for {set step $repeats} {$step >= 1} {incr step -1} {
      set share [expr {double($step) / ($repeats + 1)}]
      set rx [expr {($root_x + $share * ($cx * $dbu - $root_x)) / $dbu}]
      set ry [expr {($root_y + $share * ($cy * $dbu - $root_y)) / $dbu}]
      set repeater [insert_buffer -buffer_cell $buffer -load_pins [get_pins [clock_pin_name $load]] \
        -location [list $rx $ry] -buffer_name clock_trunk_${region}_$step -net_name clock_trunk_${region}_$step]
      set repeater_inst [clock_inst_of $block $repeater]
      lappend clock_trunk_nets [[clock_net_of $repeater_inst Y] getName]
      set load [$repeater_inst findITerm A]
    }
  }

  # Keep the trunk as built
  foreach inst [$block getInsts] {
    if {[string match clock_trunk* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  puts "clock_trunk: [llength $region_nets] region nets, [llength $clock_trunk_nets] trunk nets"
  return $region_nets
}

# Move every clock gate to the centroid of the registers behind it and give it
# the given cell. Placement leaves a gate near its enable logic, up to 90 um
# from its registers, and the tree builder then runs every branch out and back.
proc clock_gates_to_centroids {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [clock_point $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$count} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst swapMaster $master
    puts [format "clock_gates_to_centroids: %s to (%.1f %.1f) from (%.1f %.1f), %d registers" [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] $count]
  }
}

# Lock the clock gates where they stand
proc clock_gates_lock {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Nets behind the clock gates
proc clock_gated_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# Double width and spacing on the trunk: every net of the clock network whose
# loads are all buffers, inverters or clock gates, down to the last such level
proc clock_trunk_rule {rule {ports {core_clk cfg_clk}}} {
  set block [ord::get_db_block]
  set frontier {}
  foreach port $ports {
    lappend frontier [[$block findBTerm $port] getNet]
  }
  set count 0
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set loads 0
      set trunk 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          set output [[$inst findITerm GCLK] getNet]
        } else {
          set trunk 0
          continue
        }
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
      if {$trunk && $loads} {
        assign_ndr -ndr $rule -net [$net getName]
        incr count
      }
    }
    set frontier $next
  }
  puts "clock_trunk_rule: $rule on $count trunk nets"
}

# The trunk nets as the trunk's share counts them: from each clock port down through
# buffers and inverters, every net whose loads are all buffers, inverters or clock gates
proc clock_trunk_net_names {{ports {core_clk cfg_clk}}} {
  set block [ord::get_db_block]
  set frontier {}
  foreach port $ports {
    lappend frontier [[$block findBTerm $port] getNet]
  }
  set names {}
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set loads 0
      set trunk 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {![string match ICG* $master]} {
          set trunk 0
        }
      }
      if {$trunk && $loads} {
        lappend names [$net getName]
      }
    }
    set frontier $next
  }
  return $names
}

# Keep the trunk rule only on the trunk nets that feed buffers and inverters alone: take it off
# the nets into the clock gates and off the nets of the gated trees below them. The router keeps
# a clock net on the trunk layers only while it reaches no clock pin, and a clock gate's is one,
# so the nets into the gates may use every signal layer, where the rule's three tracks on M5 to
# M7 against one on M2 to M4 laid them low. Below the gates the rule's wide wires crowded M6 in
# the strip over the bank array and were laid on M4 there.
proc clock_gate_nets_plain {{ports {core_clk cfg_clk}}} {
  set block [ord::get_db_block]
  set keep [dict create]
  set frontier {}
  foreach port $ports {
    lappend frontier [[$block findBTerm $port] getNet]
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $keep [$net getName]]} continue
      set plain 1
      set outputs {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend outputs $output
          }
        } else {
          set plain 0
        }
      }
      if {$plain} {
        dict set keep [$net getName] 1
        lappend next {*}$outputs
      }
    }
    set frontier $next
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [dict exists $keep [$net getName]]} continue
    $net setNonDefaultRule NULL
    incr count
  }
  puts "clock_gate_nets_plain: trunk rule kept on [dict size $keep] nets, taken off $count"
  return $count
}

# Give the nets into the clock gates twice the spacing on M3 and M4. These nets reach a clock pin,
# so the router may lay them on any signal layer; the wider spacing prices the middle layers up
# against M5 to M7, which the trunk's share counts. Pin access on M2 keeps the kit's spacing.
proc clock_gate_feed_rule {rule} {
  create_ndr -name $rule -spacing "M3:M4 *2"
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        assign_ndr -ndr $rule -net [$net getName]
        incr count
        break
      }
    }
  }
  puts "clock_gate_feed_rule: $rule on $count nets into clock gates"
  return $count
}

# Delay the root of one clock by a chain of buffers at its port until its mean
# register latency at SS comes within a step of another clock's. The register
# block's clock is far shallower than the engine's, and the two are timed as one.
proc clock_balance {early late buffer step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findBTerm $early] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set added 0
  set last_gap ""
  set last_added 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival $late ss] - [mean_clock_arrival $early ss]}]
    puts "clock_balance: $late leads $early by [format %.1f $gap] ps after $added buffers"

    # Learn the delay of a buffer from the last round; the first round goes half way
    if {$last_gap ne "" && $added > $last_added} {
      set step [expr {max(5.0, ($last_gap - $gap) / ($added - $last_added))}]
      set count [expr {int($gap / $step + 0.5)}]
    } else {
      set count [expr {int($gap / $step / 2)}]
    }
    if {$count < 1} break
    set last_gap $gap
    set last_added $added
    for {set index 0} {$index < $count} {incr index} {
      set inst [insert_buffer -buffer_cell $buffer -net $early \
        -location [list [expr {$x - 4.0 - 0.6 * ($added % 20)}] [expr {$y + 2.0 + 0.6 * ($added / 20)}]] \
        -buffer_name clock_balance_$added -net_name clock_balance_$added]
      set_dont_touch $inst
      incr added
    }
  }
  return $added
}

# The nets of the gated trees: each clock gate's output net and every net below it
# through buffers and inverters
proc clock_gated_tree_nets {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend frontier $output
      }
    }
  }
  set nets {}
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Pull the far loads of the gated trees towards their drivers. Below a clock gate the
# nets run on single-width wires, and a buffer that the tree builder left 85 um or more
# from its driver saw up to 50 ps of transition at SS on the extracted layout, the limit
# on clock nets. A buffer farther than the distance moves along the line to its driver
# towards the target distance, so that its own net takes the length over, but never so
# far that one of its own loads comes to lie beyond the distance. A pulled buffer under
# the given size grows to it, for its longer net: a BUFx4 pulled 15 um in trial E25 gave
# its registers 4 ps more latency, and they were the latest of the block. A buffer added
# halfway instead (trial E24) put 25 ps on such a branch and the skew at 81 ps.
# Legalization follows. Only buffers move.
proc clock_pull_far_loads {max_distance target grown} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grown_master [[ord::get_db] findMaster $grown]
  regexp {^BUFx(\d+)} $grown grown_drive
  set moved 0
  set skipped 0
  foreach net [clock_gated_tree_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [clock_point $driver] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [clock_point $iterm] x y
      set distance [expr {double(abs($x - $dx) + abs($y - $dy))}]
      if {$distance <= $max_distance * $dbu} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^BUFx(\d+)} $master -> drive]} {
        puts "clock_pull_far_loads: [clock_pin_name $iterm] lies far on [$net getName], left as it is"
        incr skipped
        continue
      }
      # The buffer's own farthest load bounds the pull
      set own_far 0.0
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue
        lassign [clock_point $load] lx ly
        set own_far [expr {max($own_far, abs($lx - $x) + abs($ly - $y))}]
      }
      set pull [expr {min($distance - $target * $dbu, $max_distance * $dbu - $own_far)}]
      if {$pull < 5.0 * $dbu} {
        puts [format "clock_pull_far_loads: %s on %s, %.1f um from the driver, left: its own load lies %.1f um away" \
          [$inst getName] [$net getName] [expr {$distance / $dbu}] [expr {$own_far / $dbu}]]
        incr skipped
        continue
      }
      set share [expr {$pull / $distance}]
      set nx [expr {round($x + $share * ($dx - $x))}]
      set ny [expr {round($y + $share * ($dy - $y))}]
      lassign [$inst getLocation] ox oy
      $inst setLocation [expr {$ox + $nx - $x}] [expr {$oy + $ny - $y}]
      if {$drive < $grown_drive} {
        $inst swapMaster $grown_master
      }
      puts [format "clock_pull_far_loads: %s (%s) on %s, %.1f um from the driver, moved %.1f um to (%.1f, %.1f), now %s" \
        [$inst getName] $master [$net getName] [expr {$distance / $dbu}] [expr {$pull / $dbu}] \
        [expr {$nx / double($dbu)}] [expr {$ny / double($dbu)}] [[$inst getMaster] getName]]
      incr moved
    }
  }
  puts "clock_pull_far_loads: $moved buffers pulled towards their drivers, $skipped far loads left"
  return $moved
}

# Longest driver-to-load distance on the gated trees' nets, after legalization
proc clock_far_loads_report {max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst 0.0
  set over 0
  foreach net [clock_gated_tree_nets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [clock_point $driver] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [clock_point $iterm] x y
      set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $max_distance} {
        incr over
      }
    }
  }
  puts [format "clock_far_loads_report: longest gated-tree load %.1f um from its driver, %d over %.1f um" $worst $over $max_distance]
}
