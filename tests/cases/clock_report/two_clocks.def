# Two registers on a core_clk buffer and one register on cfg_clk
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 4 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 5000 5130 ) N ;
    - u_a.first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 5130 ) N ;
    - u_a.second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 5130 ) N ;
    - u_b.third$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 16000 5130 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5130 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10260 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 15390 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clkbuf_net ( clkbuf_0_core_clk Y ) ( u_a.first$_DFF_P_ CLK ) ( u_a.second$_DFF_P_ CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) ( u_b.third$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_a.first$_DFF_P_ SE ) ( u_a.second$_DFF_P_ SE ) ( u_b.third$_DFF_P_ SE ) + USE SIGNAL ;
    - first_q ( u_a.first$_DFF_P_ QN ) ( u_a.second$_DFF_P_ D ) + USE SIGNAL ;
    - second_q ( u_a.second$_DFF_P_ QN ) ( u_b.third$_DFF_P_ D ) ( u_a.first$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
