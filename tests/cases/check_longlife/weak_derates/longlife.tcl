# Long-life set-up without aging: nets underated and the memories left out

set_timing_derate -cell_delay -late 1.1235
set_timing_derate -cell_delay -early 0.9215
set_timing_derate -net_delay -late 1.0
set_timing_derate -net_delay -early 1.0

set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
