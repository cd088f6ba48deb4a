# Liberty timing view at one corner

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set corner $::env(HANDOFF_CORNER)
set out_dir [file normalize $::env(HANDOFF_DIR)]
set view_sdc [file normalize $::env(HANDOFF_SDC)]
set spef [file normalize $::env(HANDOFF_SPEF)]
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
file mkdir [file join $out_dir lib model]

# Read this corner's libraries alone
# With several corners loaded the fast view takes the slow clock-to-output.
set lib_sets {ss kit_slow_libs tt kit_typical_libs ff kit_fast_libs}
if {![dict exists $lib_sets $corner]} {
  error "handoff_model: corner '$corner' is not one of [dict keys $lib_sets]"
}
upvar #0 [dict get $lib_sets $corner] corner_libs
foreach vt $vts {
  foreach lib $corner_libs($vt) {
    read_liberty $lib
  }
}
foreach lib $kit_macro_libs {
  read_liberty $lib
}

# Read the layout and its parasitics
read_db [file join $layout_dir final.odb]
read_spef $spef
puts "handoff_model: $corner: read [file join $layout_dir final.odb] and $spef"

# Apply the view constraints behind the built tree
set ::env(LONGLIFE_DIR) $longlife_dir
set ::clock_tree_built 1
source $view_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the view; a script names its generator
set lib_path [file join $out_dir lib model ${top}_$corner.lib]
write_timing_model -library_name ${top}_$corner -cell_name $top $lib_path
puts "handoff_model: $corner: wrote $lib_path"
