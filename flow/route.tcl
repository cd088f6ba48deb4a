# Routing stage
source [file join [file dirname [info script]] settings.tcl]

open_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Global route, then repair on its wires
global_route -congestion_report_file [file join $layout_dir route_congestion.rpt] -allow_congestion
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental -allow_congestion
global_route -end_incremental -allow_congestion
puts "Timing at global route"
estimate_parasitics -global_routing
report_timing_summary
report_clock_skew -setup
report_clock_skew -hold

# Fill the rows before the detailed route, so that decaps leave no spacing faults
filler_placement $fill_cells
global_connect

# Detailed route on M1 to M7
detailed_route -output_drc [file join $layout_dir route_drc.rpt] -bottom_routing_layer M1 -top_routing_layer $max_routing_layer \
  -droute_time_limit $route_time_limit

# ASAP7 has no antenna rules and no diode cell, so this only confirms a clean check.
check_antennas

save_stage route
