set "::so::activity(core_clk)" {2.90023e+09 0.5}
set "::so::activity(tile_tvalid)" {2e+06 0.25}
set "::so::activity(g_bank\[0\].u_bank_unit.u_sram.u_macro.ce_in)" {1e+06 0.25}
set "::so::activity(g_bank\[0\].u_bank_unit.u_sram.u_macro.clk)" {2.61021e+09 0.45}
set "::so::activity(g_bank\[0\].u_bank_unit.u_sram.u_macro.we_in)" {1e+06 0.125}
set "::so::activity(u_tile_row_buffer.u_halo_even.u_macro.ce_in)" {1e+06 0.0075}
set "::so::activity(u_tile_row_buffer.u_halo_even.u_macro.clk)" {2.90023e+09 0.5}
set "::so::activity(u_tile_row_buffer.u_halo_even.u_macro.we_in)" {1e+06 0.0072}
set "::so::activity(u_tile_row_buffer.u_window_fifo.u_macro.ce_in)" {1e+06 0.954}
set "::so::activity(u_tile_row_buffer.u_window_fifo.u_macro.clk)" {2.90023e+09 0.5}
set "::so::activity(u_tile_row_buffer.u_window_fifo.u_macro.we_in)" {1e+06 0.477}
set "::so::activity(u_phase_correlator.g_patch\[0\].u_patch.u_macro.ce_in)" {1e+06 0.0079}
set "::so::activity(u_phase_correlator.g_patch\[0\].u_patch.u_macro.clk)" {2.90023e+09 0.5}
set "::so::activity(u_phase_correlator.g_patch\[0\].u_patch.u_macro.we_in)" {1e+06 0.0009}
set "::so::activity(u_position_solver.u_row_memory.u_macro.ce_in)" {1e+06 0}
set "::so::activity(u_position_solver.u_row_memory.u_macro.clk)" {2.90023e+09 0.5}
set "::so::activity(u_position_solver.u_row_memory.u_macro.we_in)" {1e+06 0}
set "::so::activity(u_update_crossbar.g_group\[0\].u_group_gate.u_icg.CLK)" {2.90023e+09 0.5}
set "::so::activity(u_update_crossbar.g_group\[0\].u_group_gate.u_icg.ENA)" {1e+06 0.9}
set "::so::activity(u_update_crossbar.g_group\[0\].u_group_gate.u_icg.GCLK)" {2.61021e+09 0.45}
set "::so::activity(u_update_crossbar.g_group\[0\].u_group_gate.u_icg.SE)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects { }
}
