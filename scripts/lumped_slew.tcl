# Slew of long wires under a lumped reading, and repeaters where it is over a limit
#
# The layout's extraction cuts a long straight wire into pieces of about 50 ohms; a reading that
# keeps each such run as one resistor with its capacitance at the far end (scripts/lump_spef.py)
# gives a slower edge at the loads. On the release 1.2 layout that reading put the two tile-port
# pins that the distributed line read under 60 ps at 84.5 and 82.0 ps, over the 80 ps limit on
# data nets. lumped_slew_pins reads a SPEF that way and returns the data pins over a limit;
# lumped_slew_repeat puts one buffer halfway along each net that holds such a pin.

proc lumped_slew_read {spef work_dir} {
  set lumped [file join $work_dir lumped.spef]
  set script [file join $::repo_dir scripts lump_spef.py]
  if {[catch {exec python3 $script $spef $lumped} message]} {
    error "lumped_slew: $script failed: $message"
  }
  puts $message
  read_spef $lumped
}

# Data pins over the limit under the lumped reading of the SPEF, as {pin slew} pairs; pins
# whose limit is the clock limit are left to the clock checks
proc lumped_slew_pins {spef work_dir limit} {
  lumped_slew_read $spef $work_dir
  set_max_transition $limit [current_design]
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set pins {}
  set parsed 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s*(\(VIOLATED\))?\s*$} $line -> pin pin_limit slew slack]} {
      continue
    }
    incr parsed
    if {abs($pin_limit - $limit) > 0.01} {
      continue
    }
    lappend pins [list $pin $slew]
  }
  if {$parsed == 0 && [regexp {VIOLATED} $report]} {
    error "lumped_slew: no line of the slew report could be read"
  }
  puts "lumped_slew: [llength $pins] data pins over $limit ps under the lumped reading"
  foreach item $pins {
    puts [format "lumped_slew:   %s %.2f ps" {*}$item]
  }
  return $pins
}

proc lumped_slew_location {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || $inst eq ""} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# One buffer on each net with a pin over the limit, halfway from the driver to the farthest
# such load, driving those loads
proc lumped_slew_repeat {pins buffer_cell} {
  set by_net {}
  set port_nets {}
  foreach item $pins {
    set pin [get_pins -quiet [lindex $item 0]]
    if {![llength $pin]} {
      # An output port at the far end of a long wire
      set port [get_ports -quiet [lindex $item 0]]
      if {![llength $port]} {
        error "lumped_slew: [lindex $item 0] is neither a pin nor a port"
      }
      dict lappend port_nets [get_full_name [get_nets -of_objects $port]] [get_full_name $port]
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[get_property $pin direction] eq "output"} {
      # Over the limit at the driver itself: the loads take the buffer
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        dict lappend by_net $net_name [get_full_name $load]
      }
    } else {
      dict lappend by_net $net_name [get_full_name $pin]
    }
  }
  set inserted 0
  dict for {net_name loads} $by_net {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "lumped_slew: $net_name has no single driver, left as it is"
      continue
    }
    set from [lumped_slew_location $driver]
    set far_distance -1
    foreach load [lsort -unique $loads] {
      set at [lumped_slew_location [get_pins $load]]
      set distance [expr {abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1])}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far $at
      }
    }
    set middle [list [expr {([lindex $from 0] + [lindex $far 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $far 1]) / 2.0}]]
    set load_pins [get_pins [lsort -unique $loads]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins -location $middle \
      -buffer_name lumped_slew -net_name lumped_slew]
    if {[catch {get_full_name $buffer} buffer_name]} {
      set buffer_name [$buffer getName]
    }
    puts [format "lumped_slew: %s: %s at (%.1f, %.1f) um before %d loads, %.1f um from the driver to the farthest" \
      $net_name $buffer_name {*}$middle [llength $loads] $far_distance]
    incr inserted
  }
  # A net that ends at an output port and nowhere else takes the buffer after its driver
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {net_name ports} $port_nets {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts "lumped_slew: $net_name reaches [lindex $ports 0] and has other loads or no single driver, left as it is"
      continue
    }
    set from [lumped_slew_location $driver]
    set box [[$block findBTerm [lindex $ports 0]] getBBox]
    set far [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set middle [list [expr {([lindex $from 0] + [lindex $far 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $far 1]) / 2.0}]]
    insert_buffer -buffer_cell $buffer_cell -net $net -location $middle -buffer_name lumped_slew -net_name lumped_slew
    puts [format "lumped_slew: %s: a repeater at (%.1f, %.1f) um before the port %s" $net_name {*}$middle [lindex $ports 0]]
    incr inserted
  }
  puts "lumped_slew: $inserted repeaters inserted"
  return $inserted
}
