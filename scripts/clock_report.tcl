# Clock tree report

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc fail {message} {
  puts "clock_report: FAIL: $message"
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

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Early and late arrival at a pin in one scene, in ps, of the given clock edge: {transition early
# late}. A pin that both transitions reach is refused, since no single number then stands for it.
proc clock_arrival {pin scene clock {edge ^} {transition ""}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set pattern [format {^\(%s \%s\) r (\S+):(\S+) f (\S+):(\S+)} $clock $edge]
  if {![regexp -line $pattern $text -> rise_early rise_late fall_early fall_late]} {
    fail "no arrival of $clock $edge at [get_full_name $pin] in $scene: [string trim $text]"
  }
  set found {}
  foreach rf {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
    if {$transition ne "" && $rf ne $transition} continue
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend found [list $rf $early $late]
    }
  }
  if {[llength $found] != 1} {
    fail "[get_full_name $pin] has [llength $found] transitions of $clock $edge in $scene"
  }
  return [lindex $found 0]
}

# Read the settings; a stage is a name under the layout folder or the path of a database
set start_ms [clock milliseconds]
set stage [env_or CLOCK_STAGE cts]
set spef_file [env_or CLOCK_SPEF ""]
set corners [env_or CLOCK_CORNERS "ss ff tt"]
set path_count [env_or CLOCK_PATHS 20]
set report_file [env_or CLOCK_REPORT ""]
set_thread_count [env_or CLOCK_THREADS 2]
set odb_file [expr {[file extension $stage] eq ".odb" ? $stage : [file join $layout_dir $stage.odb]}]
if {![file isfile $odb_file]} {
  fail "no database $odb_file"
}
if {$spef_file ne "" && ![file isfile $spef_file]} {
  fail "no parasitics file $spef_file"
}
set lib_lists {ss kit_slow_libs ff kit_fast_libs tt kit_typical_libs}
foreach corner $corners {
  if {![dict exists $lib_lists $corner]} {
    fail "corner '$corner' is not one of [dict keys $lib_lists]"
  }
}
if {"ss" ni $corners} {
  fail "the path section needs the ss corner"
}

# Read the kit at each corner and the stage
define_corners {*}$corners
foreach corner $corners {
  upvar 0 [dict get $lib_lists $corner] corner_libs
  foreach vt $vts {
    foreach lib $corner_libs($vt) {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib $kit_macro_libs {
    read_liberty -corner $corner $lib
  }
}
read_db $odb_file
puts "clock_report: read $odb_file at [join $corners {, }] ([elapsed])"

# Time against the built tree, as the flow does after its clock stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF [file normalize $spef_file]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -max -digits 1
puts "clock_report: timed, parasitics $parasitics ([elapsed])"

set block [ord::get_db_block]
set lines {}
lappend lines "Clock report of $odb_file"
lappend lines "Parasitics: $parasitics"
lappend lines "Corners: [join $corners {, }]. Times in ps, derates included."
lappend lines ""

# Walk each tree from its port through buffers, inverters and clock gates
set clocks {core_clk cfg_clk}
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $clock"
  }
  set counts [dict create buffer 0 inverter 0 gate 0 register 0 macro 0 other 0]
  set builders [dict create]
  set depths {}
  set sink_kind [dict create]
  set others {}
  set queue [list [list [$bterm getNet] 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      set cell [$master getName]
      if {[$master isBlock]} {
        set kind macro
      } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $cell]} {
        set kind register
      } elseif {[regexp {^ICG} $cell]} {
        set kind gate
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        set kind buffer
      } elseif {[regexp {^(INV|CKINV)} $cell]} {
        set kind inverter
      } else {
        set kind other
      }
      if {$kind in {macro register other}} {
        dict incr counts $kind
        if {$kind eq "other"} {
          lappend others "$name ($cell)"
        } else {
          lappend depths $depth
          dict set sink_kind "$name/[[$iterm getMTerm] getName]" [expr {$kind eq "macro" ? "memories" : "registers"}]
        }
        continue
      }
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      dict incr counts $kind
      if {$kind ne "gate"} {
        dict incr builders [regsub {_?[0-9]+.*$} $name ""]
      }
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  if {![llength $depths]} {
    fail "$clock reaches no register or memory"
  }
  set tree($clock,counts) $counts
  set tree($clock,levels) [list [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  set tree($clock,builders) $builders
  set tree($clock,others) $others
  set tree($clock,sinks) $sink_kind
  puts "clock_report: walked $clock, [llength $depths] sinks ([elapsed])"
}

# Tree size and depth
lappend lines "Tree"
lappend lines [format "%-10s %9s %9s %9s %9s %9s %9s %8s" clock registers memories buffers inverters gates others levels]
foreach clock $clocks {
  set counts $tree($clock,counts)
  lassign $tree($clock,levels) low high
  lappend lines [format "%-10s %9d %9d %9d %9d %9d %9d %8s" $clock [dict get $counts register] [dict get $counts macro] \
    [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] [dict get $counts other] "$low-$high"]
}
foreach clock $clocks {
  set names {}
  foreach {prefix number} [lsort -stride 2 -index 0 $tree($clock,builders)] {
    lappend names "$prefix* $number"
  }
  lappend lines "$clock buffers and inverters by name: [expr {[llength $names] ? [join $names {, }] : {none}}]"
  if {[llength $tree($clock,others)]} {
    lappend lines "$clock other loads: [join [lrange [lsort $tree($clock,others)] 0 9] {, }]"
  }
}
lappend lines "Levels count the buffers, inverters and clock gates between the port and a sink."
lappend lines ""

# Insertion delay at the registers and memories of each clock
lappend lines "Insertion delay"
lappend lines [format "%-10s %-4s %-10s %7s %9s %9s %9s %9s %9s %9s" clock scene sinks count "late min" "late mean" "late max" \
  "early min" "early mean" "early max"]
foreach clock $clocks {
  set port_pin [sta::find_pin $clock]
  foreach corner $corners {
    lassign [clock_arrival $port_pin $corner $clock] - port_early port_late
    set late [dict create registers {} memories {}]
    set early [dict create registers {} memories {}]
    dict for {sink group} $tree($clock,sinks) {
      set pin [sta::find_pin $sink]
      if {$pin eq "NULL" || $pin eq ""} {
        fail "the timer has no pin $sink"
      }
      lassign [clock_arrival $pin $corner $clock ^ rise] - sink_early sink_late
      dict lappend late $group [expr {$sink_late - $port_late}]
      dict lappend early $group [expr {$sink_early - $port_early}]
    }
    foreach group {registers memories} {
      set highs [dict get $late $group]
      set lows [dict get $early $group]
      if {![llength $highs]} continue
      lappend lines [format "%-10s %-4s %-10s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner $group [llength $highs] \
        [tcl::mathfunc::min {*}$highs] [mean $highs] [tcl::mathfunc::max {*}$highs] \
        [tcl::mathfunc::min {*}$lows] [mean $lows] [tcl::mathfunc::max {*}$lows]]
      set insertion($clock,$corner,$group) [mean $highs]
    }
    lappend lines [format "%-10s %-4s %-10s %7s %9.1f %9s %9s %9.1f" $clock $corner "port" "" $port_late "" "" $port_early]
  }
  puts "clock_report: insertion of $clock ([elapsed])"
}
lappend lines "The port row is the source latency at the clock port, which the sink rows leave out. The port's drive is in the sink rows."
lappend lines ""

# Clock path of the register that a port budget is counted from, root first
proc reference_path {clock} {
  global reference_pins
  if {![info exists reference_pins($clock)]} {
    set reference_pins($clock) {}
    set budget [at_mean_arrival $clock]
    set at [lsearch -exact $budget -reference_pin]
    if {$at >= 0} {
      set pin [lindex $budget $at+1]
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL"} {
        fail "no clock path to the reference pin [get_full_name $pin] of $clock"
      }
      set reference_pins($clock) [lreverse [$path pins]]
      puts "clock_report: port budgets of $clock count from [get_full_name $pin]"
    }
  }
  return $reference_pins($clock)
}

# Launch and capture clock paths of each path end, and where they part
proc path_rows {ends} {
  set rows {}
  foreach item $ends {
    lassign $item slack endpoint end
    set data_pins [lreverse [[$end path] pins]]

    # Launch: the register's clock path, or for an input port that of its budget's reference
    # register. The search runs from the end, because a clock gate on the way also has a
    # register clock pin.
    set launch_pins {}
    set launch_clock [expr {[$end startpoint_clock] eq "NULL" ? "" : [get_name [$end startpoint_clock]]}]
    for {set index [expr {[llength $data_pins] - 1}]} {$index >= 0} {incr index -1} {
      if {[get_property [lindex $data_pins $index] is_register_clock]} {
        set launch_pins [lrange $data_pins 0 $index]
        break
      }
    }
    set startpoint [get_full_name [lindex $data_pins [expr {[llength $launch_pins] ? [llength $launch_pins] - 1 : 0}]]]
    set launch_kind register
    if {![llength $launch_pins] && $launch_clock ne ""} {
      set launch_pins [reference_path $launch_clock]
      set launch_kind port
    }

    # Capture: the register's clock path, or for an output port that of its budget's reference
    set capture_clock [expr {[$end target_clk] eq "NULL" ? "" : [get_name [$end target_clk]]}]
    set capture_kind register
    if {[$end target_clk_path] ne "NULL"} {
      set capture_pins [lreverse [[$end target_clk_path] pins]]
    } elseif {$capture_clock ne ""} {
      set capture_pins [reference_path $capture_clock]
      set capture_kind port
    } else {
      set capture_pins {}
    }

    set row [dict create slack $slack start $startpoint end $endpoint crpr [expr {[$end crpr] * 1e12}] \
      launch_clock $launch_clock capture_clock $capture_clock launch_pins $launch_pins capture_pins $capture_pins \
      kinds "$launch_kind-$capture_kind"]
    if {[llength $launch_pins] && [llength $capture_pins]} {
      set branch -1
      while {$branch + 1 < min([llength $launch_pins], [llength $capture_pins]) &&
             [lindex $launch_pins $branch+1] eq [lindex $capture_pins $branch+1]} {
        incr branch
      }
      dict set row branch $branch
    }
    lappend rows $row
  }
  return $rows
}

# Latency from the clock edge and the part after the branch, late at the launch and early at the capture
proc path_arrivals {row} {
  set values {}
  if {![dict exists $row branch]} {
    return {}
  }
  foreach side {launch capture} column {2 1} {
    set pins [dict get $row ${side}_pins]
    set clock [dict get $row ${side}_clock]
    set sink [lindex [clock_arrival [lindex $pins end] ss $clock ^ rise] $column]
    set split 0.0
    if {[dict get $row branch] >= 0} {
      set split [lindex [clock_arrival [lindex $pins [dict get $row branch]] ss $clock] $column]
    }
    dict set values $side [list $sink [expr {$sink - $split}]]
  }
  return $values
}
# Table of one path set
proc path_table {title rows derated nominal} {
  set lines [list $title]
  lappend lines [format "%8s %-17s %8s %8s %6s %8s %8s %8s %7s %8s  %s" slack "start-end" launch capture crpr skew launch capture \
    stages derate "startpoint -> endpoint"]
  lappend lines [format "%8s %-17s %8s %8s %6s %8s %8s %8s %7s %8s" "" "" latency latency "" paid unshared unshared unshared cost]
  set costs {}
  set paid_skews {}
  foreach row $rows derate $derated plain $nominal {
    if {![dict exists $row branch]} {
      lappend lines [format "%8.1f %-17s %8s %8s %6.1f %8s %8s %8s %7s %8s  %s -> %s" [dict get $row slack] [dict get $row kinds] \
        - - [dict get $row crpr] - - - - - [dict get $row start] [dict get $row end]]
      continue
    }
    lassign [dict get $derate launch] launch_latency launch_unshared
    lassign [dict get $derate capture] capture_latency capture_unshared
    lassign [dict get $plain launch] launch_plain launch_plain_unshared
    lassign [dict get $plain capture] capture_plain capture_plain_unshared
    set paid [expr {$launch_latency - $capture_latency - [dict get $row crpr]}]
    # Between registers the timer credits the shared part back, so only the unshared parts count
    if {[dict get $row kinds] eq "register-register"} {
      set cost [expr {$paid - ($launch_plain_unshared - $capture_plain_unshared)}]
    } else {
      set cost [expr {$paid - ($launch_plain - $capture_plain)}]
    }
    set stages [expr {([llength [dict get $row launch_pins]] - 2 - [dict get $row branch]) / 2}]
    lappend lines [format "%8.1f %-17s %8.1f %8.1f %6.1f %8.1f %8.1f %8.1f %7d %8.1f  %s -> %s" [dict get $row slack] \
      [dict get $row kinds] $launch_latency $capture_latency [dict get $row crpr] $paid $launch_unshared $capture_unshared \
      $stages $cost [dict get $row start] [dict get $row end]]
    lappend paid_skews $paid
    lappend costs $cost
  }
  if {[llength $costs]} {
    lappend lines [format "Mean over %d paths: paid skew %.1f ps, derate cost %.1f ps" [llength $costs] [mean $paid_skews] [mean $costs]]
  }
  lappend lines ""
  return $lines
}

# Worst setup paths at ss, over all ends and between registers alone
proc worst_ends {count args} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count $count -endpoint_path_count 1 {*}$args] {
    lappend ends [list [expr {[$end slack] * 1e12}] [get_full_name [$end pin]] $end]
  }
  return [lrange [lsort -real -index 0 [lsort -index 1 $ends]] 0 [expr {$count - 1}]]
}
set sets [dict create]
dict set sets all [path_rows [worst_ends $path_count]]
dict set sets registers [path_rows [worst_ends $path_count -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
dict for {name rows} $sets {
  if {![llength $rows]} {
    fail "no setup path at ss ($name)"
  }
}
puts "clock_report: setup paths at ss ([elapsed])"

# Time the same clock paths again without derates
set derated [dict create]
dict for {name rows} $sets {
  dict set derated $name [lmap row $rows {path_arrivals $row}]
}
unset_timing_derate
set nominal [dict create]
dict for {name rows} $sets {
  dict set nominal $name [lmap row $rows {path_arrivals $row}]
}
puts "clock_report: clock paths without derates ([elapsed])"

# Insertion delay at SS without derates, as the specification's target counts it
if {[lsearch -exact $corners ss] >= 0} {
  set plain_lines [list "Insertion delay at ss without derates" \
    [format "%-10s %-10s %7s %9s %9s %9s" clock sinks count min mean max]]
  foreach clock $clocks {
    lassign [clock_arrival [sta::find_pin $clock] ss $clock] - - port_late
    set late [dict create registers {} memories {}]
    dict for {sink group} $tree($clock,sinks) {
      lassign [clock_arrival [sta::find_pin $sink] ss $clock ^ rise] - - sink_late
      dict lappend late $group [expr {$sink_late - $port_late}]
    }
    foreach group {registers memories} {
      set values [dict get $late $group]
      if {![llength $values]} continue
      lappend plain_lines [format "%-10s %-10s %7d %9.1f %9.1f %9.1f" $clock $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    }
  }
  lappend lines {*}$plain_lines ""
}

lappend lines {*}[path_table "Worst $path_count setup paths at ss" [dict get $sets all] [dict get $derated all] [dict get $nominal all]]
lappend lines {*}[path_table "Worst $path_count setup paths at ss between registers" [dict get $sets registers] \
  [dict get $derated registers] [dict get $nominal registers]]
lappend lines "Latencies run from the clock edge, source latency included, late at the launch and early at the capture."
lappend lines "A port is timed against the clock path of its budget's reference register. The paid skew is the launch"
lappend lines "latency less the capture latency and the reconvergence credit (crpr). The unshared parts start where the two"
lappend lines "clock paths part, and stages count the launch cells after that point. The derate cost is the share of"
lappend lines "the paid skew that the derates add, against the same paths timed without derates."
lappend lines ""

# Write the report
set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle $text
  close $handle
  puts "clock_report: wrote $report_file"
}
puts "clock_report: done ([elapsed])"
