# Final stage
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads

open_stage eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Antennas. The kit's LEF has no antenna rules and no diode cell, so the check
# must come out clean, and a violation stops the stage.
set antenna_violations [check_antennas -report_file [file join $layout_dir final_antenna.rpt]]
puts "finish: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "finish: $antenna_violations antenna violations, and the kit has no diode cell"
}

# Fill rows left open by late moves
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
save_stage final

# Report on extracted wires, which the timer takes through the SPEF
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $layout_dir final.spef]
read_spef [file join $layout_dir final.spef]
report_timing_summary
report_clock_skew -setup
report_clock_skew -hold
pnr_report_power ss
