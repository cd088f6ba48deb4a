# One instance of each cell kind and memory group that the power table tells apart
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 15 ;
    - g_bank\[0\].u_bank_unit.u_sram.u_macro fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - u_tile_row_buffer.u_halo_even.u_macro fakeram_256x128 + FIXED ( 40000 10000 ) N ;
    - u_tile_row_buffer.u_window_fifo.u_macro fakeram_256x128 + FIXED ( 70000 10000 ) N ;
    - u_phase_correlator.g_patch\[0\].u_patch.u_macro fakeram_256x128 + FIXED ( 100000 10000 ) N ;
    - u_position_solver.u_row_memory.u_macro fakeram7_128x64 + FIXED ( 130000 10000 ) N ;
    - g_bank\[0\].u_bank_unit.acc_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_update_crossbar.g_group\[0\].u_group_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - clkbuf_leaf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 5500 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - rebuffer2 INVx1_ASAP7_75t_R + PLACED ( 6500 1080 ) N ;
    - input3 BUFx2_ASAP7_75t_R + PLACED ( 7000 1080 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 7500 1080 ) N ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - TAP_TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
END COMPONENTS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( clkbuf_leaf_0_core_clk A )
      ( u_tile_row_buffer.u_halo_even.u_macro clk ) ( u_tile_row_buffer.u_window_fifo.u_macro clk )
      ( u_phase_correlator.g_patch\[0\].u_patch.u_macro clk ) ( u_position_solver.u_row_memory.u_macro clk ) + USE CLOCK
      + ROUTED M5 ( 5000 2000 ) ( 100000 * ) ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( u_update_crossbar.g_group\[0\].u_group_gate.u_icg CLK ) + USE CLOCK ;
    - gated_clk ( u_update_crossbar.g_group\[0\].u_group_gate.u_icg GCLK ) ( g_bank\[0\].u_bank_unit.u_sram.u_macro clk )
      ( g_bank\[0\].u_bank_unit.acc_valid$_DFF_P_ CLK ) + USE CLOCK ;
    - tile_tvalid ( PIN tile_tvalid ) ( input3 A ) + USE SIGNAL ;
    - net1 ( input3 Y ) ( _101_ A ) + USE SIGNAL ;
    - net2 ( g_bank\[0\].u_bank_unit.acc_valid$_DFF_P_ QN ) ( _101_ B ) ( rebuffer2 A ) + USE SIGNAL ;
    - net3 ( _101_ Y ) ( hold1 A ) + USE SIGNAL ;
    - net4 ( hold1 Y ) ( g_bank\[0\].u_bank_unit.acc_valid$_DFF_P_ D ) + USE SIGNAL ;
    - net5 ( rebuffer2 Y ) ( g_bank\[0\].u_bank_unit.u_sram.u_macro ce_in ) ( u_tile_row_buffer.u_halo_even.u_macro ce_in )
      ( u_tile_row_buffer.u_window_fifo.u_macro ce_in ) ( u_phase_correlator.g_patch\[0\].u_patch.u_macro ce_in )
      ( u_position_solver.u_row_memory.u_macro ce_in ) ( u_update_crossbar.g_group\[0\].u_group_gate.u_icg ENA )
      ( g_bank\[0\].u_bank_unit.u_sram.u_macro we_in ) ( u_tile_row_buffer.u_halo_even.u_macro we_in )
      ( u_tile_row_buffer.u_window_fifo.u_macro we_in ) ( u_phase_correlator.g_patch\[0\].u_patch.u_macro we_in )
      ( u_position_solver.u_row_memory.u_macro we_in ) + USE SIGNAL ;
END NETS
END DESIGN
