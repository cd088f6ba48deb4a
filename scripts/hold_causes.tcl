# Causes of the hold buffers

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc fail {message} {
  puts "hold_causes: FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::start_ms) / 1000.0}]
}

# Read the settings; HOLD_SPEF none estimates the wires from the placement
set start_ms [clock milliseconds]
set stage [env_or HOLD_STAGE final]
set spef_file [env_or HOLD_SPEF [file join $layout_dir $stage.spef]]
set report_file [env_or HOLD_REPORT ""]
if {![file isfile [file join $layout_dir $stage.odb]]} {
  fail "no database [file join $layout_dir $stage.odb]"
}
if {$spef_file ne "none" && ![file isfile $spef_file]} {
  fail "no parasitics file $spef_file"
}

# Open the stage and time it as the flow does after the clock tree
set_thread_count [env_or HOLD_THREADS 2]
open_stage $stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$spef_file eq "none"} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  read_spef $spef_file
  set parasitics "SPEF [file normalize $spef_file]"
}
report_worst_slack -min -digits 1
puts "hold_causes: timed $stage, parasitics $parasitics ([elapsed])"

# Hold buffers by name, as the repair names them
set block [ord::get_db_block]
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_buffers [$inst getName] {}
  }
}
if {![dict size $hold_buffers]} {
  fail "no hold buffer (hold*) in $stage"
}
puts "hold_causes: [dict size $hold_buffers] hold buffers ([elapsed])"

# Cause of a hold path, by its end and start, in this order of precedence
proc path_cause {end_pin start_pin} {
  set end_name [get_full_name $end_pin]
  if {[get_property $end_pin is_port]} {
    return "output port"
  }
  if {[regexp {^fakeram} [get_property [get_property $end_pin instance] ref_name]]} {
    return memory
  }
  set end_port [get_name [get_property $end_pin liberty_port]]
  if {$end_port eq "SI"} {
    return "scan shift"
  }
  if {$end_port eq "SE"} {
    return "scan enable"
  }
  if {[get_property $start_pin is_port]} {
    return "input port"
  }
  return functional
}

# Start of a path: the launching register's clock pin, else the first pin (a port)
proc path_start {pins} {
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return [lindex $pins end]
}

# Hold buffers on a path, each counted at its output
proc path_buffers {pins} {
  global hold_buffers
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $hold_buffers $name]} {
      lappend found $name
    }
  }
  return $found
}

# Early clock arrival at a launching register, in the scene of its path (ps)
proc launch_latency {end pin} {
  if {![regexp {^\S+ (\S+) } [[$end path] tag] -> scene]} {
    fail "unparsed tag '[[$end path] tag]'"
  }
  set clock [get_name [$end startpoint_clock]]
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp -line [format {^\(%s \^\) r (\S+):} $clock] $text -> early] || ![string is double -strict $early]} {
    fail "no early arrival of $clock at [get_full_name $pin]"
  }
  return $early
}

# Worst hold path of every end over both corners, and the hold buffers on it
set causes {memory "scan shift" "scan enable" "input port" "output port" functional}
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
puts "hold_causes: [llength $ends] hold path ends ([elapsed])"
if {![llength $ends]} {
  fail "the timer found no hold path"
}
set end_counts [dict create]
set end_buffered [dict create]
set end_slack [dict create]
set end_depth [dict create]
set buffer_causes [dict create]
foreach end $ends {
  set pins [[$end path] pins]
  set start [path_start $pins]
  set cause [path_cause [lindex $pins 0] $start]
  dict incr end_counts $cause
  set found [path_buffers $pins]
  if {[llength $found] && $cause eq "functional"} {
    lappend hold_skews [expr {[$end target_clk_delay] * 1e12 - [launch_latency $end $start] - [$end crpr] * 1e12}]
  }
  foreach name $found {
    dict set buffer_causes $name $cause 1
  }
  if {[llength $found]} {
    dict incr end_buffered $cause
    dict lappend end_slack $cause [expr {[$end slack] * 1e12}]
    dict lappend end_depth $cause [llength $found]
  }
}
puts "hold_causes: worst paths read ([elapsed])"

# A buffer that no worst path passes takes the cause of the worst hold path through it
set unreached {}
set traced 0
dict for {name -} $hold_buffers {
  if {[dict exists $buffer_causes $name]} continue
  incr traced
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  # The timer raises an error, not an empty list, where no path passes
  if {[catch {find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1 \
         -slack_max 1e30} through] || ![llength $through]} {
    lappend unreached $name
    continue
  }
  set pins [[[lindex $through 0] path] pins]
  dict set buffer_causes $name [path_cause [lindex $pins 0] [path_start $pins]] 1
}
puts "hold_causes: $traced buffers on no worst path timed one by one ([elapsed])"
if {[llength $unreached]} {
  fail "[llength $unreached] hold buffers are on no hold path: [lrange $unreached 0 4]"
}

# Each buffer goes to its first cause in the order of precedence
set order $causes
set buffer_counts [dict create]
set shared [dict create]
dict for {name found} $buffer_causes {
  foreach cause $order {
    if {[dict exists $found $cause]} {
      dict incr buffer_counts $cause
      if {[dict size $found] > 1} {
        dict incr shared $cause
      }
      break
    }
  }
}

# Report
proc count_of {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}
set lines {}
lappend lines "Hold buffer causes in [file join $layout_dir $stage.odb]"
lappend lines "Parasitics: $parasitics. Worst hold path of each end over the corners [join [lmap scene [sta::scenes] {$scene name}] {, }]."
lappend lines ""
lappend lines [format "%-14s %8s %8s %8s %9s %11s %11s %9s" cause buffers shared ends buffered "mean slack" "worst slack" buffers]
lappend lines [format "%-14s %8s %8s %8s %9s %11s %11s %9s" "" "" "" "" ends ps ps "per end"]
set total 0
foreach cause $order {
  set buffers [count_of $buffer_counts $cause]
  incr total $buffers
  set buffered [count_of $end_buffered $cause]
  if {$buffered} {
    set slack [format %.1f [expr {[tcl::mathop::+ {*}[dict get $end_slack $cause]] / $buffered}]]
    set worst [format %.1f [tcl::mathfunc::min {*}[dict get $end_slack $cause]]]
    set depth [format %.1f [expr {[tcl::mathop::+ {*}[dict get $end_depth $cause]] / double($buffered)}]]
  } else {
    set slack -
    set worst -
    set depth -
  }
  lappend lines [format "%-14s %8d %8d %8d %9d %11s %11s %9s" $cause $buffers [count_of $shared $cause] \
    [count_of $end_counts $cause] $buffered $slack $worst $depth]
}
lappend lines [format "%-14s %8d" total $total]
if {[info exists hold_skews]} {
  lappend lines [format "Functional buffered ends: clock skew against hold (capture less launch latency, less crpr) mean %.1f ps, max %.1f ps" \
    [expr {[tcl::mathop::+ {*}$hold_skews] / [llength $hold_skews]}] [tcl::mathfunc::max {*}$hold_skews]]
}
lappend lines ""
lappend lines "A buffer counts once, under the first cause of the ends whose worst hold path passes it; shared counts"
lappend lines "those that serve other causes too. A buffer on no end's worst path takes the cause of the worst hold"
lappend lines "path through it. Ends are counted by the cause of their worst hold path, buffered ends have hold buffers on"
lappend lines "it, and the last columns are over the buffered ends. Scan shift ends are SI pins, functional ends are data"
lappend lines "pins launched by a register or a memory, whose hold margin is the derated clock skew."
if {$total != [dict size $hold_buffers]} {
  fail "$total buffers counted of [dict size $hold_buffers]"
}

set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle $text
  close $handle
  puts "hold_causes: wrote $report_file"
}
puts "hold_causes: done ([elapsed])"
