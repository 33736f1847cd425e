VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bharani ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2117280 1421280 ) ;
ROW ROW_0 CoreSite 11520 11340 N DO 4363 BY 1 STEP 480 0 ;
ROW ROW_369 CoreSite 11520 1406160 FS DO 4363 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
  - u_trace0/u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + PLACED ( 11520 1292760 ) N + HALO 40000 40000 40000 40000 ;
  - u_trace1/u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + PLACED ( 288480 1292760 ) N + HALO 40000 40000 40000 40000 ;
  - u_trace2/u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + PLACED ( 565440 1292760 ) N + HALO 40000 40000 40000 40000 ;
  - u_trace3/u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + PLACED ( 841920 1292760 ) N + HALO 40000 40000 40000 40000 ;
  - u_cap0/u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + PLACED ( 11520 166320 ) N + HALO 40000 40000 40000 40000 ;
  - u_cap1/u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist + PLACED ( 11520 642960 ) W + HALO 40000 40000 40000 40000 ;
  - u_obuf_s0_b0/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 1402930 238140 ) FS + HALO 40000 40000 40000 10000 ;
  - u_obuf_s0_b1/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 1402930 535110 ) N + HALO 40000 10000 40000 40000 ;
  - u_obuf_s1_b0/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 1402930 752080 ) FS + HALO 40000 40000 40000 10000 ;
  - u_obuf_s1_b1/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + PLACED ( 1402930 1049050 ) N + HALO 40000 10000 40000 40000 ;
END COMPONENTS
PINS 14 ;
  - ant_valid + NET ant_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + PLACED ( 1500000 1420980 ) N ;
  - dec0_valid + NET dec0_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 2116980 455000 ) N ;
  - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + PLACED ( 1600000 1420980 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + PLACED ( 1058640 300 ) N ;
  - VDD.N0 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( 345880 1416280 ) N ;
  - VSS.N0 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
    + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( 359880 1416280 ) N ;
  - VDD.N1 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( 1051640 1416280 ) N ;
  - VSS.N1 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
    + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( 1065640 1416280 ) N ;
  - VDD.N2 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( 1757400 1416280 ) N ;
  - VSS.N2 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
    + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( 1771400 1416280 ) N ;
  - VDD.S0 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( 522320 5000 ) N ;
  - VSS.S0 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
    + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( 536320 5000 ) N ;
  - VDD.S1 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( 1580960 5000 ) N ;
  - VSS.S1 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
    + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( 1594960 5000 ) N ;
END PINS
SPECIALNETS 2 ;
  - VDD + USE POWER ;
  - VSS + USE GROUND ;
END SPECIALNETS
NETS 4 ;
  - ant_valid ( PIN ant_valid ) ;
  - dec0_valid ( PIN dec0_valid ) ;
  - ahb_hsel ( PIN ahb_hsel ) ;
  - scan_en ( PIN scan_en ) ;
END NETS
END DESIGN
