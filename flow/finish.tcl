# Final stage
source [file join [file dirname [info script]] settings.tcl]
source [file join $repo_dir scripts lumped_slew.tcl]
set_thread_count $route_threads

# Data pins over this slew (ps) under the lumped reading of long wires get a repeater, and
# none may stay over the data limit
set lumped_slew_aim 72.0
set lumped_slew_buffer BUFx6f_ASAP7_75t_L
set data_slew_limit 80.0
# Clock pins over this slew (ps) at SS get a larger driver, below the clock nets' limit of 50 ps
set clock_slew_aim 46.0

open_stage eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time setup into SI at the func period again
# The sign-off's func mode checks setup into SI at the func period too, which
# the earlier stages left to the shift period while they padded hold, so the
# paths from the scan inputs can miss there. Repair them on the routed database.
set scan_inputs [get_pins */SI]
unset_path_exceptions -setup -to $scan_inputs
unset_path_exceptions -hold -to $scan_inputs
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]
set extraction_rules [file join $platform_dir rcx_patterns.rules]
pnr_extract_for_timing $extraction_rules
puts "finish: timing with setup into SI at the func period"
report_timing_summary
pnr_area_per_period 20
remove_fillers

# Repeaters on long wires that a lumped reading puts over the data slew limit, read while
# the layout is clean: after the upsizing below, the larger cells overlap wires until they
# are routed again, and extraction of the whole layout stops on such faults
extract_parasitics -ext_model_file $extraction_rules
set before_spef [file join $layout_dir finish_before.spef]
write_spef $before_spef
set long_pins [lumped_slew_pins $before_spef $layout_dir $lumped_slew_aim]
lumped_slew_repeat $long_pins $lumped_slew_buffer
file delete $before_spef [file join $layout_dir lumped.spef]
pnr_extract_for_timing $extraction_rules

# Upsize the buffers that drive pins near the slew limit
# The sign-off's extraction read 83.6 ps on a tile-port net that this one read
# under 72 ps, and a repair of every net at a wider margin rebuilt the
# drain_tready tree and lost 112 ps, so only the drivers of data pins over 60 ps
# and of clock pins over the clock limit are swapped for the next size up. The
# sizes run to BUFx24: the root buffer of a gated tree drove 137 um of wire to
# its four branches with 58.8 ps at the far pin at SS as a BUFx16f.
# Swap the drivers of the pins in a slew report for the next size up; with a limit given, only
# those of the pins held to that limit
proc upsize_slew_drivers {report {only_limit ""}} {
  set upsized 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s*(\(VIOLATED\))?\s*$} $line -> pin_name limit]} continue
    if {$only_limit ne "" && abs($limit - $only_limit) > 0.01} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size fast vt]} {
        puts "finish: $pin_name is driven by $master, left as it is"
        continue
      }
      set bigger ""
      foreach candidate {3 4 5 6 8 10 11 12 13 16 24} {
        if {$candidate <= $size} continue
        foreach suffix {"" f} {
          set name ${kind}x${candidate}${suffix}_ASAP7_75t_$vt
          if {$bigger eq "" && [llength [get_lib_cells -quiet */$name]]} {
            set bigger $name
          }
        }
      }
      if {$bigger ne ""} {
        replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
        puts "finish: [get_full_name $inst] $master to $bigger for $pin_name"
        incr upsized
      }
    }
  }
  return $upsized
}
set_max_transition 60 [current_design]
tee -variable slew_report -quiet {report_check_types -max_slew -violators}
set upsized [upsize_slew_drivers $slew_report]

# Clock pins go on to $clock_slew_aim ps, two more sizes at most: after one size up, the
# repair rounds below left a clock pin of a gated tree at 51.1 ps at SS
for {set pass 1} {$pass <= 2} {incr pass} {
  set_max_transition -clock_path $clock_slew_aim [all_clocks]
  tee -variable slew_report -quiet {report_check_types -max_slew -violators}
  set more [upsize_slew_drivers $slew_report $clock_slew_aim]
  incr upsized $more
  if {!$more} break
}

puts "finish: $upsized drivers upsized for slew"
read_constraints
unset_path_exceptions -setup -to $scan_inputs
unset_path_exceptions -hold -to $scan_inputs
set_propagated_clock [all_clocks]
detailed_placement
pnr_repair_routed 4 $eco_setup_margin $eco_hold_margin $eco_slew_margin $extraction_rules \
  $min_routing_layer $max_routing_layer $eco_route_time_limit

# Repeaters on the long wires that the repair left over the aim, and a round that routes them
extract_parasitics -ext_model_file $extraction_rules
write_spef $before_spef
set long_pins [lumped_slew_pins $before_spef $layout_dir $lumped_slew_aim]
file delete $before_spef [file join $layout_dir lumped.spef]
if {[llength $long_pins]} {
  read_constraints
  unset_path_exceptions -setup -to $scan_inputs
  unset_path_exceptions -hold -to $scan_inputs
  set_propagated_clock [all_clocks]
  lumped_slew_repeat $long_pins $lumped_slew_buffer
  detailed_placement
  pnr_extract_for_timing $extraction_rules
  pnr_repair_routed 1 $eco_setup_margin $eco_hold_margin $eco_slew_margin $extraction_rules \
    $min_routing_layer $max_routing_layer $eco_route_time_limit
}

# Stop on a router marker left by the repair
set finish_drc [file join $layout_dir finish_drc.rpt]
file delete -force $finish_drc
pnr_check_drc $finish_drc
set markers [route_violations $finish_drc]
puts "finish: $markers router markers after the repair"
if {$markers ne "0"} {
  error "finish: $markers router markers after the repair, see $finish_drc"
}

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

# Stop on a data pin over the slew limit under the lumped reading of the final wires
set long_pins [lumped_slew_pins [file join $layout_dir final.spef] $layout_dir $data_slew_limit]
file delete [file join $layout_dir lumped.spef]
if {[llength $long_pins]} {
  error "finish: [llength $long_pins] data pins over $data_slew_limit ps under the lumped reading"
}
