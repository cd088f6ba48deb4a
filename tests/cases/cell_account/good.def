# One instance of each kind that the cell account tells apart
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN account_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_1_1 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - _102_ TIELOx1_ASAP7_75t_R + PLACED ( 1500 1080 ) N ;
    - u_cfg_regs.ready$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_cfg_regs.u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - g_bank\[0\].u_bank_unit.u_sram.u_macro fakeram_256x64 + FIXED ( 10000 2000 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + PLACED ( 5500 1080 ) N ;
    - input3 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - rebuffer7 INVx2_ASAP7_75t_SL + PLACED ( 6500 1080 ) N ;
    - remap9 AO21x1_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - TAP_TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - FILLER_1_20 DECAPx2_ASAP7_75t_R + PLACED ( 7500 1080 ) N ;
    - FILLER_1_30 FILLERxp5_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - lumped_slew8 BUFx6f_ASAP7_75t_L + PLACED ( 8500 1080 ) N ;
END COMPONENTS
END DESIGN
