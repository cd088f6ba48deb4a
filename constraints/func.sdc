# Functional mode constraints
# Times in ps, capacitances in fF (ASAP7 Liberty units).

# Engine clock
create_clock -name core_clk -period 689.6 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register clock, divided by two outside the block with rising edges aligned
# It is declared on its own port, because a generated clock cannot take the port skew below as
# source latency. Both clocks start at time zero and are timed together.
create_clock -name cfg_clk -period 1379.2 [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Apply the port skew of the integration as source latency
set_clock_latency -source -early -10 [get_clocks cfg_clk]
set_clock_latency -source -late 10 [get_clocks cfg_clk]

# Load the long-life derates and transition limits
if {[info exists ::env(LONGLIFE_DIR)]} {
  set longlife_dir $::env(LONGLIFE_DIR)
} else {
  set longlife_dir [file join [file dirname [file normalize [info script]]] .. build longlife]
}
source [file join $longlife_dir longlife.tcl]

# Hold scan shift off
# scan_en is low in functional operation; shift mode times it as an input.
set_case_analysis 0 [get_ports scan_en]

# Drive every input and load every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Tile stream
set tile_in [get_ports tile_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 275 $tile_in
set_input_delay {*}$core_outside -min 0 $tile_in
set_output_delay {*}$core_outside -max 275 [get_ports tile_tready]
set_output_delay {*}$core_outside -min 0 [get_ports tile_tready]

# Refill stream
set refill_in [get_ports refill_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 310 $refill_in
set_input_delay {*}$core_outside -min 0 $refill_in
set_output_delay {*}$core_outside -max 310 [get_ports refill_tready]
set_output_delay {*}$core_outside -min 0 [get_ports refill_tready]

# Drain stream
set drain_out [get_ports drain_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 310 [get_ports drain_tready]
set_input_delay {*}$core_outside -min 0 [get_ports drain_tready]
set_output_delay {*}$core_outside -max 310 $drain_out
set_output_delay {*}$core_outside -min 0 $drain_out

# Position stream
set pos_out [get_ports pos_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 370 [get_ports pos_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pos_ready]
set_output_delay {*}$core_outside -max 370 $pos_out
set_output_delay {*}$core_outside -min 0 $pos_out

# Engine reset
set_input_delay {*}$core_outside -max 345 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# Scan chains 0 to 30 and their enable
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 345 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_outside -max 345 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# AXI4-Lite port
set axil_in [get_ports axil_* -filter "direction == input"]
set axil_out [get_ports axil_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 690 $axil_in
set_input_delay {*}$cfg_outside -min 0 $axil_in
set_output_delay {*}$cfg_outside -max 690 $axil_out
set_output_delay {*}$cfg_outside -min 0 $axil_out

# Register reset and interrupt
set_input_delay {*}$cfg_outside -max 345 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
set_output_delay {*}$cfg_outside -max 345 [get_ports irq]
set_output_delay {*}$cfg_outside -min 0 [get_ports irq]

# Scan chain 31, which holds the register flops; the enable also reaches their clock gates
set_input_delay {*}$cfg_outside -max 345 [get_ports {scan_in[31]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[31]}]
set_input_delay {*}$cfg_outside -max 345 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$cfg_outside -max 345 [get_ports {scan_out[31]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[31]}]
