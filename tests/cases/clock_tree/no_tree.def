VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 80000 ) ;
COMPONENTS 5 ;
    - u_cache.u_sram.u_macro fakeram7_128x64 + FIXED ( 25000 5000 ) N ;
    - u_front.stage\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 20000 ) N ;
    - u_front.stage\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 30000 ) N ;
    - u_apb.stage\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 95000 50000 ) N ;
    - u_apb.stage\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 100000 60000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 118000 0 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_front.stage\[0\]$_DFF_P_ CLK ) ( u_front.stage\[1\]$_DFF_P_ CLK ) ( u_apb.stage\[0\]$_DFF_P_ CLK ) ( u_apb.stage\[1\]$_DFF_P_ CLK ) ( u_cache.u_sram.u_macro clk ) + USE CLOCK ;
END NETS
END DESIGN
