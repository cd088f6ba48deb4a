# Clock tree stage
source [file join [file dirname [info script]] settings.tcl]
source [file join $repo_dir scripts clock_trunk.tcl]
source [file join $repo_dir scripts scan_stitch.tcl]

open_stage place
read_constraints
# The trunk nets reach no register or macro clock pin, so this keeps them on M5 to M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set_wire_rc -clock -layer M5
create_ndr -name clock_trunk -width "[lindex $trunk_layers 0]:[lindex $trunk_layers end] *2" \
  -spacing "[lindex $trunk_layers 0]:[lindex $trunk_layers end] *2"

# Clock gates at the centre of their registers, held there while the tree is built
clock_gates_to_centroids $clock_gate_cell
detailed_placement
clock_gates_lock

# Tree, optionally below trunk buffers at the region centres. The region trees
# are not balanced against each other, so the plain tree is the default.
if {$use_region_trunk} {
  set leaf_nets [clock_trunk core_clk $trunk_buffer]
  pnr_clock_tree $cts_max_skew -clk_nets [clock_gated_nets] -buf_list $cts_buffers -apply_ndr none
  pnr_clock_tree $cts_max_skew -clk_nets [concat $leaf_nets cfg_clk] -buf_list $cts_buffers \
    -root_buf $cts_root_buffer -apply_ndr none
} else {
  pnr_clock_tree $cts_max_skew -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr none
}
clock_trunk_rule clock_trunk
clock_pull_far_loads $clock_pull_distance $clock_pull_target $clock_pull_buffer

# Bring the cfg_clk tree to the latency of the core_clk tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
clock_balance cfg_clk core_clk $balance_buffer $balance_step
detailed_placement
clock_far_loads_report $clock_pull_distance

# Scan chains in leaf order, so that shift neighbours share a leaf net and their hold
# paths see no skew
scan_reorder_by_leaf $scan_chains

# Time against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at SS, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_timing_summary
report_clock_skew -setup
report_clock_skew -hold
save_stage cts
