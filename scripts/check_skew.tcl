# Clock skew at one corner
#
# Skew is the spread of the rising arrivals over every register and memory clock pin that the
# clock reaches, behind clock gates too, taken once for late and once for early arrivals; the
# larger spread is judged. Settings come from the environment: SKEW_DEF, SKEW_CORNER (ss, tt or
# ff), and optionally SKEW_SPEF, SKEW_SDC, SKEW_CLOCK, SKEW_LIMIT_PS, SKEW_CLOCK_SLEW_PS and
# LONGLIFE_DIR.
#
# The same session judges the transition on the clock nets, which the specification bounds at
# 50 ps: the worst rising or falling slew at every load pin of every net that the layout marks as
# a clock net, tree buffers and clock gates included, not only at the registers.

proc fail {message} {
  puts "check_skew: FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_list {path} {
  set handle [open $path]
  set items [split [string trim [read $handle]] "\n"]
  close $handle
  if {![llength $items]} {
    fail "$path is empty"
  }
  return $items
}

# Read the settings
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set def_file [env_or SKEW_DEF ""]
set corner [env_or SKEW_CORNER ""]
set spef_file [env_or SKEW_SPEF ""]
set sdc_file [env_or SKEW_SDC [file join $repo_dir constraints func.sdc]]
set clock_name [env_or SKEW_CLOCK core_clk]
set limit [env_or SKEW_LIMIT_PS 60]
set clock_slew_limit [env_or SKEW_CLOCK_SLEW_PS 50]
set longlife_dir [env_or LONGLIFE_DIR [file join $repo_dir build longlife]]
set ::env(LONGLIFE_DIR) $longlife_dir
if {$def_file eq "" || ![file isfile $def_file]} {
  fail "no layout: SKEW_DEF='$def_file'"
}
if {$spef_file ne "" && ![file isfile $spef_file]} {
  fail "no parasitics file $spef_file"
}
set lib_lists {ss slow.libs tt typical.libs ff fast.libs}
if {![dict exists $lib_lists $corner]} {
  fail "SKEW_CORNER='$corner' is not one of [dict keys $lib_lists]"
}

# Find the kit views, from the derived lists where they exist
set platform_dir [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]
if {[file isfile [file join $longlife_dir lefs]]} {
  set lefs [read_list [file join $longlife_dir lefs]]
  set libs [concat [read_list [file join $longlife_dir [dict get $lib_lists $corner]]] \
    [read_list [file join $longlife_dir macro.libs]]]
  puts "check_skew: kit lists from $longlife_dir"
} else {
  set tag [dict get {ss SS tt TT ff FF} $corner]
  set lefs [concat [glob [file join $platform_dir lef asap7_tech_*.lef]] \
    [glob [file join $platform_dir lef asap7sc7p5t_28_*_1x_*.lef]] [glob [file join $platform_dir lef fakeram*.lef]]]
  set libs [concat [glob [file join $platform_dir lib NLDM asap7sc7p5t_*_${tag}_nldm_*]] \
    [glob [file join $platform_dir lib NLDM fakeram*.lib]]]
  puts "check_skew: no kit lists in $longlife_dir, taking the platform's $tag views"
}

# Read the layout at the corner
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "check_skew: $def_file at $corner, parasitics $parasitics"

# Collect the sinks
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  fail "the constraints define no clock $clock_name"
}
set sinks [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins]
set sink_cells {}
foreach pin $sinks {
  dict set sink_cells [string map {\\ ""} [get_full_name [$pin instance]]] 1
}
set macro_sinks 0
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $sink_cells $name]} {
      incr macro_sinks
    } else {
      lappend missing $name
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] macros get no $clock_name: [lrange $missing 0 4]"
}

# Fail on a register that no clock reaches, since the sinks above would miss it
set clocked {}
foreach other [all_clocks] {
  foreach pin [all_registers -clock [get_name $other] -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins get no clock: [lrange $unclocked 0 4]"
}
if {![llength $sinks]} {
  fail "no sink of $clock_name"
}

# Take each sink's rising arrival, late and early
set late {}
set early {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if {![string is double -strict $max] || ![string is double -strict $min]} {
    fail "sink $name has no arrival (late '$max', early '$min')"
  }
  lappend late [list $name $max]
  lappend early [list $name $min]
}

# Split the late arrivals into memories and registers, to show which side a fix needs
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ ""} [$inst getName]] 1
  }
}
foreach group {registers memories} {
  set values {}
  foreach item $late {
    set owner [string map {\\ ""} [file dirname [lindex $item 0]]]
    if {[dict exists $macro_names $owner] == ($group eq "memories")} {
      lappend values [lindex $item 1]
    }
  }
  if {[llength $values]} {
    puts [format "check_skew: %s late %s: %d sinks, %.1f to %.1f ps" $corner $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Report the spread
set worst 0.0
foreach {kind arrivals} [list late $late early $early] {
  set sorted [lsort -real -index 1 $arrivals]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set skew [expr {[lindex $last 1] - [lindex $first 1]}]
  puts [format "check_skew: %s %s %d sinks (%d macros): min %.1f ps (%s), max %.1f ps (%s), skew %.1f ps" \
    $corner $kind [llength $sorted] $macro_sinks [lindex $first 1] [lindex $first 0] \
    [lindex $last 1] [lindex $last 0] $skew]
  set worst [expr {max($worst, $skew)}]
}

# Transition on the clock nets
set slew_pins 0
set slew_worst 0.0
set slew_worst_pin ""
set slew_over {}
set unfound {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      lappend unfound $name
      continue
    }
    set worst_here 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        fail "clock-net pin $name has no $property ('$value')"
      }
      set worst_here [expr {max($worst_here, $value)}]
    }
    incr slew_pins
    if {$worst_here > $slew_worst} {
      set slew_worst $worst_here
      set slew_worst_pin $name
    }
    if {$worst_here > $clock_slew_limit} {
      lappend slew_over [list $name $worst_here]
    }
  }
}
if {[llength $unfound]} {
  fail "[llength $unfound] clock-net pins not found by the timer, such as [lindex $unfound 0]"
}
if {!$slew_pins} {
  fail "no load pin on a net marked as a clock net"
}
puts [format "check_skew: %s clock-net slew over %d pins: worst %.1f ps (%s), %d over %s ps" \
  $corner $slew_pins $slew_worst [string map {\\ ""} $slew_worst_pin] [llength $slew_over] $clock_slew_limit]
foreach item [lrange [lsort -real -decreasing -index 1 $slew_over] 0 9] {
  puts [format "check_skew: %s clock-net slew %.1f ps at %s" $corner [lindex $item 1] [string map {\\ ""} [lindex $item 0]]]
}

# Judge
set failed 0
if {$worst > $limit} {
  puts [format "check_skew: FAIL: %s skew %.1f ps above %s ps" $corner $worst $limit]
  set failed 1
}
if {[llength $slew_over]} {
  puts [format "check_skew: FAIL: %s clock-net slew %.1f ps above %s ps at %d pins" $corner $slew_worst \
    $clock_slew_limit [llength $slew_over]]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "check_skew: PASS: %s skew %.1f ps within %s ps, clock-net slew %.1f ps within %s ps" $corner $worst \
  $limit $slew_worst $clock_slew_limit]
exit 0
