# Clock of a unit synthesized alone for the equivalence selftest
create_clock -name core_clk -period 689.6 [get_ports clk]
