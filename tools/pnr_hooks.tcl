# Commands and options of laypnr that OpenROAD's command set lacks.
# The layout scripts in flow/ call these procedures; each keeps the order of
# the calls that it replaces, so the layout does not change with the move.

# Repair every end that can meet, not only the worst
proc pnr_open_options {} {
  set_opt_config -close_reachable 1
}

# Timing-driven global placement against an estimate of the clock tree
proc pnr_global_placement {args} {
  global_placement {*}$args -virtual_cts
}

# Clock tree with a limit on skew (ps)
proc pnr_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Detailed route that stops after the given seconds with its violations left
proc pnr_detailed_route {seconds args} {
  detailed_route {*}$args -droute_time_limit $seconds
}

# Extraction that the timer takes at once, without a SPEF file
proc pnr_extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Speed before area in repairs: 1 % of the period is worth this share of area (%)
proc pnr_area_per_period {share} {
  set_opt_config -area_per_period $share
}

# Rounds of repair on extracted wires; each round routes the changed nets,
# extracts again and is taken back if it loses
proc pnr_repair_routed {rounds setup_margin hold_margin slew_margin rules bottom_layer top_layer seconds {timing_only 0}} {
  set options {}
  if {$timing_only} {
    lappend options -skip_design
  }
  repair_routed_timing {*}$options -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -droute_time_limit $seconds]
}

# The router's design-rule check of the whole layout, written to a report
proc pnr_check_drc {path} {
  drt::check_drc -output_file $path
}

# Power at one corner
proc pnr_report_power {corner} {
  report_power -corner $corner
}

# Setup repair that rebuilds no cones of logic, whose new cells are placed
# afresh, registers among them
proc pnr_repair_setup_in_place {args} {
  repair_timing {*}$args -skip_remap
}

# Routing layers of the given nets, which the global and detailed routers and the
# repairs keep to except on the way into pins
proc pnr_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
