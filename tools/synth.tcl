# Synthesis of the block

# Read the words
set settings [dict create top tigress_ste threads 4 vt {R L} effort medium]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
    error "synth.tcl: word '$word' is not name=value"
  }
  dict set settings $name $value
}
foreach name {files out kit sdc} {
  if {![dict exists $settings $name]} {
    error "synth.tcl: no $name= given"
  }
}
set out [dict get $settings out]
set kit [dict get $settings kit]
file mkdir $out
puts "synth: $settings"

# Load the kit lists
source [file join $kit kit.tcl]
set_thread_count [dict get $settings threads]

# Read the slow corner, the first flavor first and the macros last
foreach tag [dict get $settings vt] {
  read_liberty {*}$kit_slow_libs(${tag}VT)
}
read_liberty {*}$kit_macro_libs

# Bar the platform's cells and flops that have no scan twin
# Scan insertion swaps DFFHQN for SDFH after the floorplan, so only DFFHQN flops may stay. The
# platform's bar on ICG cells is left out: clock gating is off, and the wrapper's own gates stay.
set barred [lsearch -all -inline -not $kit_dont_use ICG*]
set_dont_use [concat $barred {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}]

# Bar the kit's full and half adders
# FAx1 took 129 ps of a routed bank accumulate path that missed by 167 ps; adders
# built from plain gates are faster at this period.
set_dont_use {FAx1* HAxp5*}

# Read the wires of the process
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs {*}$kit_macro_lefs

# Keep every register of the text with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set parameters {}
if {[dict exists $settings lanes]} {
  lappend parameters -parameter LANES=[dict get $settings lanes]
}
read_rtl -top [dict get $settings top] {*}$parameters {*}[dict get $settings files]
link_design

# Read the functional constraints
read_sdc -read_dir $kit -read_dir /opt/signoff [dict get $settings sdc]

# Take the clocks as arriving together at the registers
# Sign-off counts port budgets from the mean clock arrival, so the depth of the tree cancels at
# the ports; without this the estimate charges it to every port path.
set_clock_latency 0 [all_clocks]

# Keep margin for what synthesis does not see
# The scan flops swapped in after the floorplan need about 40 ps more setup than
# DFFHQN, and the clock tree's derated latency costs about 25 ps on unshared
# branches; synthesis builds every path for that much less time.
set setup_margin 65
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {20 + $setup_margin}] $clock
}

# Keep every instantiated clock gate, also one that is always enabled
set gates [get_cells -hierarchical -quiet *u_icg]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build, keeping the inner stages for the equivalence check
synthesize -effort [dict get $settings effort] -stages [file join $out stages]

# Report
report_results > [file join $out results.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_cell_usage > [file join $out cell_usage.txt]
report_check_types -max_slew -max_capacitance -max_fanout > [file join $out checks.txt]
report_checks -path_count 5000 -format end > [file join $out endpoints.txt]
report_checks -path_count 40 > [file join $out paths.txt]
report_memories > [file join $out memories.txt]
report_self_check > [file join $out self_check.txt]

# Write the netlist
write_netlist [file join $out [dict get $settings top].v]
puts "synth: wrote [file join $out [dict get $settings top].v]"
