# Clocks of the small report cases
create_clock -name core_clk -period 689.6 [get_ports core_clk]
create_clock -name cfg_clk -period 1379.2 [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
