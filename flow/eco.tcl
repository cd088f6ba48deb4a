# ECO stage: timing and design-rule repair on the routed database
#
# The route stage repairs hold on global routes only. Setup, slew and the last
# hold ends are repaired here on extracted wires, in rounds: each round sizes
# and buffers, routes the changed nets again, extracts, and is taken back if it
# made things worse.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads

open_stage route
set ::clock_tree_built 1
puts "eco: reading the constraints"
tee -file [file join $layout_dir eco_sdc.log] {read_constraints}
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set extraction_rules [file join $platform_dir rcx_patterns.rules]

# Timing on the routed wires before the repair
pnr_extract_for_timing $extraction_rules
puts "eco: timing before the repair"
report_timing_summary

# Speed before area: at the tool's default price (1 % of the period for about
# 2.7 % of area) the rounds left RVT gates on the drain paths that missed
pnr_area_per_period 20

# New buffers need room in the rows
remove_fillers

# Slew first, on the extracted wires: inside the rounds the repair sees the
# working estimates, which missed two thirds of the pins over their limits
repair_design -slew_margin $eco_slew_margin
detailed_placement

# Rounds of repair; the first routes the nets that the slew repair changed
pnr_repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $eco_slew_margin $extraction_rules \
  $min_routing_layer $max_routing_layer $eco_route_time_limit
filler_placement $fill_cells
global_connect
check_placement -verbose

# The router's markers on the whole layout after the last round
set eco_drc [file join $layout_dir eco_drc.rpt]
file delete -force $eco_drc
pnr_check_drc $eco_drc
check_antennas

save_stage eco

# Reports for the layout gate, on extracted wires
set eco_spef [file join $layout_dir eco.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_spef
read_spef $eco_spef
puts "Timing after the ECO"
report_timing_summary
report_clock_skew -setup
report_clock_skew -hold
write_route_checks [file join $layout_dir eco_checks.rpt] [file join $layout_dir eco_sdc.log] $eco_drc eco
