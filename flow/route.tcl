# Routing stage
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $route_threads
set route_checks [file join $layout_dir route_checks.rpt]
file delete -force $route_checks

open_stage cts
# The trunk rule stays only on the trunk nets that feed buffers and inverters alone, and
# the nets into the clock gates get wider spacing on M3 and M4 (scripts/clock_trunk.tcl)
source [file join $repo_dir scripts clock_trunk.tcl]
clock_gate_nets_plain
clock_gate_feed_rule gate_feed

# Hold every trunk net to the trunk layers. The nets into the clock gates reach a clock
# pin, so the layer range of clock nets leaves them free, and a net inside one routing
# cell gets no global route; both were laid on M2 to M4.
set trunk_nets [clock_trunk_net_names]
pnr_net_layers [lindex $trunk_layers 0]-[lindex $trunk_layers end] $trunk_nets
puts "route: [llength $trunk_nets] trunk nets held to [lindex $trunk_layers 0] to [lindex $trunk_layers end]"
set ::clock_tree_built 1
puts "route: reading the constraints"
tee -file [file join $layout_dir route_sdc.log] {read_constraints}
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Keep the ports clear of the supply straps' ends
clear_pins_of_supply $pin_supply_clearance

# Global route without overflow
global_route -congestion_report_file [file join $layout_dir route_congestion.rpt]
estimate_parasitics -global_routing
puts "Timing at global route, before hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold, on the global routes. The bank-to-drain paths run
# some 260 um over the bank array, and placement's estimates of them came out
# up to 130 ps short of the global routes. Design-rule repair stays with the
# clock tree stage, because its buffers here overfill the memory channels.
# The repair rebuilds no logic here: in trial E27 the rebuilt cones took ten
# drain-data registers of the banks 48 to 94 um from their leaf buffers after the
# tree was built, and one of their clock pins to 50.8 ps of transition at SS.
global_route -start_incremental
pnr_repair_setup_in_place -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $layout_dir route_congestion_incremental.rpt]
puts "Timing at global route"
estimate_parasitics -global_routing
report_timing_summary
report_clock_skew -setup
report_clock_skew -hold

# Fill the rows before the detailed route, so that decaps leave no spacing faults
filler_placement $fill_cells
global_connect

# Detailed route on the global routes' layers. Where it also drew on M1, it laid
# M1 on its tracks, 3 nm off the cells' pin centres, and widened pins over their
# V0 cuts, which the kit's rule V0.M1.AUX.3 forbids.
set route_drc [file join $layout_dir route_drc.rpt]
file delete -force $route_drc
pnr_detailed_route $route_time_limit -output_drc $route_drc -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# A route that ends with a few markers is taken up again from its wires, which
# mostly closes it
for {set call 1} {$call <= $route_extra_calls && [route_violations $route_drc] != 0} {incr call} {
  puts "route: [route_violations $route_drc] router violations left, detailed route again"
  pnr_detailed_route $route_extra_time_limit -output_drc $route_drc -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}

# ASAP7 has no antenna rules and no diode cell, so this only confirms a clean check.
check_antennas

save_stage route

# Reports for the layout gate, on extracted wires, which the timer takes
# through the SPEF. Extraction drops the router's patches, so it comes after
# the database is written. A short stops it; the router's count then fails the
# gate, and the timing comes from the global routes.
set route_spef [file join $layout_dir route.spef]
if {[catch {extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]} message]} {
  puts "route: extraction failed ($message), timing on global-route estimates"
  estimate_parasitics -global_routing
} else {
  write_spef $route_spef
  read_spef $route_spef
}
puts "Timing after detailed route"
report_timing_summary
report_clock_skew -setup
report_clock_skew -hold
write_route_checks $route_checks [file join $layout_dir route_sdc.log] $route_drc
