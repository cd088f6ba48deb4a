# Fix stage: functional ECOs on the routed database
#
# The layout is built from the released netlist. Each RTL change since, kept as
# a patch in eco/, is made here on the routed database with the fewest cells:
# existing cells stay where they are, new cells take free sites, and only the
# nets whose pins changed are routed again. Timing repair rounds follow.
#
# place_count_reset (PLACE_COUNT cleared one stage after the leaf reset): a
# register in the position solver samples the leaf reset, and the count's own
# logic reads it in place of the leaf reset.
# tile_count_reset (TILE_COUNT likewise): synthesis shares the count's clear
# with the start handshake, so each count bit's D logic is wrapped instead.
source [file join [file dirname [info script]] settings.tcl]
source [file join $repo_dir scripts eco_reset_stage.tcl]
set_thread_count $route_threads

open_stage eco
set ::clock_tree_built 1
puts "fix: reading the constraints"
tee -file [file join $layout_dir fix_sdc.log] {read_constraints}
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set extraction_rules [file join $platform_dir rcx_patterns.rules]
set block [ord::get_db_block]

# New cells need free sites; every existing cell is locked while they are legalized
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental
set changed {}
lappend changed {*}[eco_reset_stage u_position_solver.rst_leaf_n\$_DFF_P_ \
  {^u_position_solver\.place_count\[[0-9]+\]\$} u_position_solver.count_rst_n\$_DFF_P_ place_count]
lappend changed {*}[eco_clear_hold u_block_sequencer.leaf_rst_n\$_DFF_P_ \
  {^u_block_sequencer\.tile_count\[[0-9]+\]\$} u_block_sequencer.count_rst_n\$_DFF_P_ tile_count]

# Legalize the new cells, with every existing cell locked
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
global_connect

# Route the changed nets again
set rerouted 0
set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "fix: net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "fix: routing [llength $changed] changed nets again ($rerouted had wires)"
global_route -end_incremental -congestion_report_file [file join $layout_dir fix_congestion.rpt]
pnr_detailed_route $eco_route_time_limit -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

# Timing on the routed wires, then repair rounds as in the ECO stage
pnr_extract_for_timing $extraction_rules
puts "fix: timing before the repair"
report_timing_summary
pnr_area_per_period 20
pnr_repair_routed $fix_rounds $eco_setup_margin $eco_hold_margin $eco_slew_margin $extraction_rules \
  $min_routing_layer $max_routing_layer $eco_route_time_limit
filler_placement $fill_cells
global_connect
check_placement -verbose

set fix_drc [file join $layout_dir fix_drc.rpt]
file delete -force $fix_drc
pnr_check_drc $fix_drc
check_antennas

save_stage fix

# Reports for the layout gate, on extracted wires
set fix_spef [file join $layout_dir fix.spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $fix_spef
read_spef $fix_spef
puts "Timing after the fix"
report_timing_summary
report_clock_skew -setup
report_clock_skew -hold
write_route_checks [file join $layout_dir fix_checks.rpt] [file join $layout_dir fix_sdc.log] $fix_drc fix
