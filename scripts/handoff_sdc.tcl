# Port budget references of one mode at one corner, in the sign-off's own timer

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source [file join $repo_dir scripts handoff_port_slacks.tcl]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set mode_sdc [file normalize $::env(HANDOFF_SDC)]
set spef [file normalize $::env(HANDOFF_SPEF)]
set out_dir [file normalize $::env(HANDOFF_DIR)]
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
file mkdir [file join $out_dir work] [file join $out_dir timing]

# Read this corner's libraries alone, as sign-off does
set lib_sets {ss kit_slow_libs tt kit_typical_libs ff kit_fast_libs}
if {![dict exists $lib_sets $corner]} {
  error "handoff_sdc: corner '$corner' is not one of [dict keys $lib_sets]"
}
upvar #0 [dict get $lib_sets $corner] corner_libs
suppress_message STA 1212
foreach vt $vts {
  foreach lib $corner_libs($vt) {
    read_liberty $lib
  }
}
foreach lib $kit_macro_libs {
  read_liberty $lib
}

# Read the layout from its DEF, as sign-off does
# The budget helper picks its reference register by other means in the place-and-route
# tool, and that register shares another part of the tree with the port registers.
read_lefs
read_def [file join $layout_dir final.def]
read_spef $spef

# Apply the mode's constraints behind the built tree
set ::env(LONGLIFE_DIR) $longlife_dir
set ::clock_tree_built 1
source $mode_sdc
set_propagated_clock [all_clocks]

# Read the clocks' source latencies back from the timer
set held [file join $out_dir work ${mode}_${corner}.held.sdc]
write_sdc $held
set handle [open $held]
set source_latency [dict create]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^set_clock_latency\s+(.*)\s+\[get_clocks\s+\{?([^\s\}\]]+)\}?\]\s*$} $line -> options clock]} continue
  if {[lsearch -exact $options -source] < 0} continue
  if {[lsearch -exact $options -fall] >= 0 && [lsearch -exact $options -rise] < 0} continue
  set value [lindex $options end]
  set sides [expr {[lsearch -exact $options -early] >= 0 ? {early} : [lsearch -exact $options -late] >= 0 ? {late} : {early late}}]
  foreach side $sides {
    dict set source_latency $clock $side $value
  }
}
close $handle

# Find the reference pin of every budget and its network latency
# A budget word list reads '-clock CLOCK -reference_pin PIN'. The timer counts a max input
# delay and a min output delay from the late arrival at that pin, and the others from the
# early one; the source latency comes again from the clock, so it is taken off here.
set table [file join $out_dir work ${mode}_${corner}.budgets.tsv]
set out [open $table.new w]
puts $out "# Budget references of $mode at $corner, written by scripts/handoff_sdc.tcl"
puts $out "# variable\tclock\tpin\tearly_ps\tlate_ps"
set found 0
foreach name [lsort [info globals]] {
  upvar #0 $name words
  if {[array exists words]} continue
  if {[catch {llength $words}] || [llength $words] != 4} continue
  if {[lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} continue
  set clock [lindex $words 1]
  set pin [lindex $words 3]
  set pin_name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff_sdc: no rising arrival of $clock at $pin_name in:\n$text"
  }
  foreach side {early late} {
    set offset [expr {[dict exists $source_latency $clock $side] ? [dict get $source_latency $clock $side] : 0.0}]
    set network($side) [expr {[set $side] - $offset}]
  }
  puts $out [format "%s\t%s\t%s\t%.3f\t%.3f" $name $clock $pin_name $network(early) $network(late)]
  puts [format "handoff_sdc: %s %s: %s on %s, network latency %.3f early, %.3f late" \
    $mode $corner $name $clock $network(early) $network(late)]
  incr found
}
close $out
if {!$found} {
  error "handoff_sdc: $mode_sdc sets no budget against a reference pin"
}
file rename -force $table.new $table
puts "handoff_sdc: wrote $table"

# Record the port slacks under the mode's own constraints
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
write_port_slacks [file join $out_dir timing ports_${mode}_${corner}.tsv] "$mode at $corner, [file tail $mode_sdc] on the final layout"
