# Trim of clock branches by threshold voltage, on the routed database
#
# The tree is balanced on estimated wires. On the extracted ones of release 1.2 the registers of
# the row buffer came 65.7 ps before the latest bank registers at SS, against a limit of 60 ps on
# skew. A clock cell of another threshold voltage keeps its footprint and pins, so no wire needs
# routing again. A round takes the late rising arrival of every register and memory clock pin and
# then:
# - speeds up, one step (RVT to LVT, LVT to SLVT), the topmost clock cells whose every sink lies
#   at least `room` ps after the earliest sink and which hold sinks past the aim;
# - slows down, one step the other way, the topmost buffers whose every sink lies at least
#   `room` ps before the latest sink and which hold sinks short of the aim.
# A cell is changed only where the registers below it keep the guards (ps) on the paths that the
# move costs: setup into them and hold from them when their clock comes earlier, setup from them
# and hold into them when it comes later. The hold guard may be the smaller, since the repair
# round that follows mends hold more cheaply than setup. Rounds stop when the skew meets the aim, when no
# cell changes, or after the given count.

proc clock_trim_parent {cell_name} {
  # The cell that drives the clock input of a clock cell, or "" at the port
  set cell [get_cells $cell_name]
  set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[llength $input] > 1} {
    set input [get_pins -quiet -of_objects $cell -filter "direction == input && name == CLK"]
  }
  if {[llength $input] != 1} {
    return ""
  }
  set net [get_nets -quiet -of_objects $input]
  if {![llength $net]} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

# The same cell one threshold voltage step faster or slower, or ""
proc clock_trim_step {master direction} {
  if {![regexp {^((BUF|INV|ICG)\S*_ASAP7_75t_)(SL|L|R)$} $master -> stem kind vt]} {
    return ""
  }
  set steps [expr {$direction eq "faster" ? {R L L SL} : {SL L L R}}]
  if {![dict exists $steps $vt]} {
    return ""
  }
  set name $stem[dict get $steps $vt]
  if {[llength [get_lib_cells -quiet */$name]]} {
    return $name
  }
  return ""
}

# Worst setup and hold slack at the data inputs and at the outputs of the registers of a set of
# clock pins: {setup_in hold_in setup_out hold_out}
proc clock_trim_slacks {clock_pins} {
  set setup_in 1e30
  set hold_in 1e30
  set setup_out 1e30
  set hold_out 1e30
  foreach pin $clock_pins {
    set cell [get_cells -of_objects $pin]
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set value [get_property $output slack_max]
      if {[string is double -strict $value]} {
        set setup_out [expr {min($setup_out, $value)}]
      }
      set value [get_property $output slack_min]
      if {[string is double -strict $value]} {
        set hold_out [expr {min($hold_out, $value)}]
      }
    }
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $input] eq [get_full_name $pin]} continue
      set value [get_property $input slack_max]
      if {[string is double -strict $value]} {
        set setup_in [expr {min($setup_in, $value)}]
      }
      set value [get_property $input slack_min]
      if {[string is double -strict $value]} {
        set hold_in [expr {min($hold_in, $value)}]
      }
    }
  }
  return [list $setup_in $hold_in $setup_out $hold_out]
}

proc clock_trim {clock_name aim room rounds setup_guard hold_guard {dry_run 0}} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set sinks [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins]
    if {![llength $sinks]} {
      error "clock_trim: no sink of $clock_name"
    }
    set arrival {}
    set leaf {}
    set sink_pins {}
    foreach pin $sinks {
      set value [get_property $pin arrival_max_rise]
      if {![string is double -strict $value]} {
        error "clock_trim: [get_full_name $pin] has no arrival"
      }
      set net [get_nets -quiet -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "clock_trim: [get_full_name $pin] has no single clock driver"
      }
      lappend arrival $value
      lappend leaf [get_full_name [get_cells -of_objects $driver]]
      lappend sink_pins $pin
    }
    set latest [tcl::mathfunc::max {*}$arrival]
    set earliest [tcl::mathfunc::min {*}$arrival]
    set skew [expr {$latest - $earliest}]
    puts [format "clock_trim: round %d: %d sinks, %.1f to %.1f ps, skew %.1f ps (aim %.1f)" \
      $round [llength $sinks] $earliest $latest $skew $aim]
    if {$skew <= $aim} {
      return $total
    }

    # Latest and earliest sink below each clock cell, and its sink pins
    set parent {}
    set below_max {}
    set below_min {}
    set below_pins {}
    foreach value $arrival cell $leaf pin $sink_pins {
      while {$cell ne ""} {
        dict lappend below_pins $cell $pin
        if {[dict exists $below_max $cell]} {
          dict set below_max $cell [expr {max([dict get $below_max $cell], $value)}]
          dict set below_min $cell [expr {min([dict get $below_min $cell], $value)}]
        } else {
          dict set below_max $cell $value
          dict set below_min $cell $value
        }
        if {![dict exists $parent $cell]} {
          dict set parent $cell [clock_trim_parent $cell]
        }
        set cell [dict get $parent $cell]
      }
    }

    # The cells that may move, in either direction
    set qualifies {}
    dict for {cell high} $below_max {
      set low [dict get $below_min $cell]
      set master [get_property [get_cells $cell] ref_name]
      if {[clock_trim_step $master faster] ne "" && $low >= $earliest + $room && $high > $earliest + $aim} {
        dict set qualifies $cell faster
      } elseif {[clock_trim_step $master slower] ne "" && [string match BUF* $master] \
          && $high <= $latest - $room && $low < $latest - $aim} {
        dict set qualifies $cell slower
      }
    }
    set changed 0
    dict for {cell direction} $qualifies {
      # Only the topmost cell of a branch that moves the same way
      set up [dict get $parent $cell]
      set covered 0
      while {$up ne ""} {
        if {[dict exists $qualifies $up] && [dict get $qualifies $up] eq $direction} {
          set covered 1
          break
        }
        set up [dict get $parent $up]
      }
      if {$covered} continue
      set inst [get_cells $cell]
      set master [get_property $inst ref_name]
      set other [clock_trim_step $master $direction]
      lassign [clock_trim_slacks [dict get $below_pins $cell]] setup_in hold_in setup_out hold_out
      if {$direction eq "faster"} {
        set ok [expr {$setup_in >= $setup_guard && $hold_out >= $hold_guard}]
      } else {
        set ok [expr {$setup_out >= $setup_guard && $hold_in >= $hold_guard}]
      }
      puts [format "clock_trim: %s %s to %s, %s (sinks %.1f to %.1f ps; in setup %.1f hold %.1f, out setup %.1f hold %.1f): %s" \
        $cell $master $other $direction [dict get $below_min $cell] [dict get $below_max $cell] \
        $setup_in $hold_in $setup_out $hold_out [expr {$ok ? "changed" : "kept, under the guard"}]]
      if {!$ok || $dry_run} continue
      replace_cell $inst [lindex [get_lib_cells */$other] 0]
      incr changed
    }
    puts "clock_trim: round $round: $changed clock cells changed"
    incr total $changed
    if {!$changed} {
      return $total
    }
  }
  return $total
}
