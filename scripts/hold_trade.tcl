# Hold buffers traded back for setup on the routed database
#
# Hold padding is placed at the tree and route stages on estimated wires. On the
# routed wires some of it is more than the hold margin needs, and where such a
# path also falls short of the setup margin, the timing repair cannot help: it
# adds and sizes cells but never takes a hold buffer out. On release 1.2's
# layout the path from scan_in[2] into its chain's first flop held six hold
# buffers (220 ps at SS), with +4.8 ps of setup at SS and +32.2 ps of hold at
# FF. Taking out one BUFx2 gives it about 30 ps of setup for 12 ps of hold.
#
# For each end short of the setup margin, the single-fanout hold buffers on its
# worst setup path are taken out, the cheapest at FF first, while the worst
# hold path through each keeps the hold margin and the given spare on top, and
# until the setup margin is met. A buffer beside a port stays. The caller
# routes the changed nets.

# Delay of each instance along a path, by the arrivals at its input and output
proc hold_trade_delays {path} {
  set delays [dict create]
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {$previous eq $inst && [get_property $pin direction] eq "output"} {
      dict set delays $inst [expr {$arrival - $previous_arrival}]
    }
    set previous $inst
    set previous_arrival $arrival
  }
  return $delays
}

# A hold buffer that can go: named by hold repair, a buffer, one load, no port on either side
proc hold_trade_candidate {inst_name} {
  if {![string match hold* $inst_name]} {
    return 0
  }
  set inst [get_cells $inst_name]
  if {![string match BUF* [get_property $inst ref_name]]} {
    return 0
  }
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $input] != 1 || [llength $output] != 1} {
    return 0
  }
  foreach pin [list $input $output] {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return 0
    }
  }
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  return [expr {[llength $loads] == 1}]
}

proc hold_trade {setup_margin hold_margin hold_spare {max_ends 200}} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count $max_ends \
    -endpoint_path_count 1 -sort_by_slack]
  set chosen [dict create]
  set traded_ends 0
  foreach setup_path $ends {
    set setup_slack [get_property $setup_path slack]
    set end_pin [get_full_name [get_property $setup_path endpoint]]
    set need [expr {$setup_margin - $setup_slack}]
    set setup_delays [hold_trade_delays $setup_path]
    set options {}
    dict for {inst setup_delay} $setup_delays {
      if {[dict exists $chosen $inst] || ![hold_trade_candidate $inst]} continue
      set output [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
      set hold_path [find_timing_paths -path_delay min -through $output -group_path_count 1]
      if {![llength $hold_path]} continue
      set hold_delays [hold_trade_delays $hold_path]
      if {![dict exists $hold_delays $inst]} continue
      lappend options [list $inst $setup_delay [dict get $hold_delays $inst] [get_property $hold_path slack]]
    }
    # Cheapest at FF first; the hold paths of one setup path's buffers run to the same end
    set gained 0.0
    set spent 0.0
    set taken {}
    foreach option [lsort -real -index 2 $options] {
      if {$gained >= $need} break
      lassign $option inst setup_delay hold_delay hold_slack
      if {$hold_slack - $spent - $hold_delay < $hold_margin + $hold_spare} continue
      lappend taken $inst
      set gained [expr {$gained + $setup_delay}]
      set spent [expr {$spent + $hold_delay}]
    }
    if {![llength $taken]} {
      puts [format "hold_trade: %s: setup %.1f ps, no hold buffer to spare" $end_pin $setup_slack]
      continue
    }
    foreach inst $taken {
      dict set chosen $inst 1
    }
    incr traded_ends
    puts [format "hold_trade: %s: setup %.1f ps, %d hold buffers out (%s), about %.1f ps of setup for %.1f ps of hold" \
      $end_pin $setup_slack [llength $taken] [join $taken " "] $gained $spent]
  }
  set names [dict keys $chosen]
  if {[llength $names]} {
    # remove_buffers without names strips every buffer: name each, and only cells that exist
    set insts [get_cells $names]
    if {[llength $insts] != [llength $names]} {
      error "hold_trade: [llength $names] buffers chosen, [llength $insts] found"
    }
    remove_buffers $insts
  }
  puts "hold_trade: [llength $names] hold buffers taken out on $traded_ends ends short of $setup_margin ps"
  return [llength $names]
}
