# Final stage
source [file join [file dirname [info script]] settings.tcl]

open_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill rows left open by late moves
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report on extracted wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_timing_summary
report_clock_skew -setup
report_clock_skew -hold
report_power

save_stage final
