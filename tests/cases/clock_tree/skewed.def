VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
COMPONENTS 11 ;
    - u_cache.u_sram.u_macro fakeram7_128x64 + FIXED ( 25000 5000 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_SL + PLACED ( 100000 10000 ) N ;
    - clkbuf_1_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 40000 30000 ) N ;
    - clkbuf_1_1_clk BUFx4_ASAP7_75t_SL + PLACED ( 90000 40000 ) N ;
    - u_front.stage\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 20000 ) N ;
    - u_front.stage\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 30000 ) N ;
    - u_apb.stage\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 95000 50000 ) N ;
    - u_apb.stage\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 100000 60000 ) N ;
    - clkbuf_2_0_clk BUFx2_ASAP7_75t_SL + PLACED ( 60000 70000 ) N ;
    - clkbuf_3_0_clk BUFx2_ASAP7_75t_SL + PLACED ( 20000 70000 ) N ;
    - clkbuf_4_0_clk BUFx2_ASAP7_75t_SL + PLACED ( 60000 70000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 118000 0 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0_clk A ) ( clkbuf_1_1_clk A ) + USE CLOCK ;
    - clknet_1_0_clk ( clkbuf_1_0_clk Y ) ( u_front.stage\[0\]$_DFF_P_ CLK ) ( u_front.stage\[1\]$_DFF_P_ CLK ) ( u_cache.u_sram.u_macro clk ) + USE CLOCK ;
    - clknet_1_1_clk ( clkbuf_1_1_clk Y ) ( clkbuf_2_0_clk A ) + USE CLOCK ;
    - clknet_2_0_clk ( clkbuf_2_0_clk Y ) ( clkbuf_3_0_clk A ) + USE CLOCK ;
    - clknet_3_0_clk ( clkbuf_3_0_clk Y ) ( clkbuf_4_0_clk A ) + USE CLOCK ;
    - clknet_4_0_clk ( clkbuf_4_0_clk Y ) ( u_apb.stage\[0\]$_DFF_P_ CLK ) ( u_apb.stage\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
