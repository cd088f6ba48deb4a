# Placement stage
source [file join [file dirname [info script]] settings.tcl]
source [file join $repo_dir scripts scan_stitch.tcl]

open_stage floorplan
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [lindex $trunk_layers 0]-[lindex $trunk_layers end]

# Global placement
pnr_global_placement -density $place_density -timing_driven -skip_io
estimate_parasitics -placement

# A buffer on each data port, so that a port meets one cell and no logic; the
# repairs keep these buffers. Clock ports get their trees instead.
buffer_ports -inputs -outputs

# Buffer long and heavy nets, scan_en among them
repair_design
set enable_loads [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
puts "scan_en drives $enable_loads pins from its port after repair"

# Stitch the scan chains on the legal placement, so that later moves are small
# and no chain step comes to cross the notch
detailed_placement
scan_stitch $scan_chains core_clk cfg_clk

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_timing_summary
save_stage place
