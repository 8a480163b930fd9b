VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN genista_tex ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 52164 37260 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 886 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 886 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 886 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - trf ( 5400 25110 ) ( 15120 33210 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 12 ;
    - u_cache.u_data_array.g_macro\[0\].u_sram.u_macro fakeram7_128x64 + FIXED ( 4374 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - u_cache.u_data_array.g_macro\[1\].u_sram.u_macro fakeram7_128x64 + FIXED ( 31094 2160 ) N + HALO 2000 2000 2000 2000 ;
    - u_datapath.u_trf.g_entry\[0\].texel\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5940 25110 ) N + REGION trf ;
    - u_datapath.u_trf.g_entry\[0\].texel\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7344 25380 ) N + REGION trf ;
    - u_datapath.u_trf.g_entry\[0\].texel\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8748 25650 ) N + REGION trf ;
    - u_datapath.u_trf.g_entry\[0\].texel\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10152 25110 ) N + REGION trf ;
    - u_datapath.u_trf.g_entry\[0\].texel\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11556 25380 ) N + REGION trf ;
    - u_datapath.u_trf.g_entry\[0\].texel\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 13780 25650 ) N + REGION trf ;
    - u_front._0001_ INVx1_ASAP7_75t_L + PLACED ( 3240 30240 ) N ;
    - u_front._0002_ NAND2x1_ASAP7_75t_L + PLACED ( 17280 30240 ) N ;
    - input1 BUFx3_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 3240 32400 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 36460 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 51164 200 ) N ;
    - sc_req_valid + NET sc_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 30000 ) N ;
    - sc_req_data[0] + NET sc_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 28000 ) N ;
    - sc_res_data[0] + NET sc_res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42 5000 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 37218 ) N ;
    - l2_fill_data[0] + NET l2_fill_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 37218 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42000 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 44000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 46000 42 ) N ;
END PINS
END DESIGN
