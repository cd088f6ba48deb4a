# Functional clock with its own derates instead of the long-life set-up
create_clock -name core_clk -period 689.6 [get_ports core_clk]
set_timing_derate -cell_delay -late 1.05
set_timing_derate -cell_delay -early 0.95
