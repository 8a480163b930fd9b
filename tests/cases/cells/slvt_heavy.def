VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN genista_tex ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 15 ;
    - u_macro fakeram7_128x64 + FIXED ( 2160 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 20000 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 20000 2430 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 21000 2160 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 21054 2160 ) N ;
    - u_datapath.u_trf.value\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 2160 ) N ;
    - u_datapath.u_trf.value\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 23080 2160 ) N ;
    - u_datapath.u_trf.value\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 24160 2160 ) N ;
    - u_front.stage\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 2430 ) FS ;
    - u_front.stage\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 23080 2430 ) FS ;
    - u_front.stage\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 24160 2430 ) FS ;
    - u_front._0001_ NAND2x1_ASAP7_75t_SL + PLACED ( 25240 2160 ) N ;
    - u_front._0002_ INVx1_ASAP7_75t_SL + PLACED ( 25564 2160 ) N ;
    - rebuffer1 BUFx4f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 25240 2430 ) FS ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 25672 2430 ) FS ;
END COMPONENTS
END DESIGN
