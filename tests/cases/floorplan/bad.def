VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2328480 1164240 ) ;
ROW CORE_ROWS CoreSite 20160 22680 N DO 4667 BY 296 STEP 480 3780 ;
TRACKS X 0 DO 4851 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 2772 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 4851 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 2772 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 4851 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 2772 STEP 420 LAYER Metal3 ;
TRACKS X 0 DO 4851 STEP 480 LAYER Metal4 ;
TRACKS Y 0 DO 2772 STEP 420 LAYER Metal4 ;
TRACKS X 0 DO 4851 STEP 480 LAYER Metal5 ;
TRACKS Y 0 DO 2772 STEP 420 LAYER Metal5 ;
COMPONENTS 48 ;
    - u_west.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 1077200 ) N ;
    - u_east.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 954640 1077200 ) FS ;
    - u_low.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 140160 22680 ) FS ;
    - u_pair_lo.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 954640 22680 ) FS ;
    - u_pair_hi.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 954640 127040 ) N ;
    - u_pass_through.stage1_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 40320 30240 ) N ;
    - u_pass_through.stage2_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 2180160 30240 ) N ;
    - out_valid sg13g2_sdfrbpq_1 + PLACED ( 2100480 1099980 ) FS ;
    - u_control.state sg13g2_sdfrbpq_1 + PLACED ( 900000 597240 ) N ;
    - u_tag_unit.count sg13g2_sdfrbpq_1 + PLACED ( 2100000 461160 ) N ;
    - scan_enable_buffer sg13g2_buf_1 + PLACED ( 930240 41580 ) FS ;
    - spare_c000_inv_0 sg13g2_inv_1 + PLACED ( 296640 298620 ) N ;
    - spare_c000_inv_1 sg13g2_inv_1 + PLACED ( 298080 298620 ) N ;
    - spare_c000_nand2_0 sg13g2_nand2_1 + PLACED ( 299520 298620 ) N ;
    - spare_c000_tiehi_0 sg13g2_tiehi + PLACED ( 301440 298620 ) N ;
    - spare_c002_inv_0 sg13g2_inv_1 + PLACED ( 1416480 298620 ) N ;
    - spare_c002_inv_1 sg13g2_inv_1 + PLACED ( 1417920 298620 ) N ;
    - spare_c002_nand2_0 sg13g2_nand2_1 + PLACED ( 1419360 298620 ) N ;
    - spare_c002_tiehi_0 sg13g2_tiehi + PLACED ( 1421280 298620 ) N ;
    - spare_c003_inv_0 sg13g2_inv_1 + PLACED ( 1976640 298620 ) N ;
    - spare_c003_inv_1 sg13g2_inv_1 + PLACED ( 1978080 298620 ) N ;
    - spare_c003_nand2_0 sg13g2_nand2_1 + PLACED ( 1979520 298620 ) N ;
    - spare_c003_tiehi_0 sg13g2_tiehi + PLACED ( 1981440 298620 ) N ;
    - spare_c004_inv_0 sg13g2_inv_1 + PLACED ( 296640 858060 ) N ;
    - spare_c004_inv_1 sg13g2_inv_1 + PLACED ( 298080 858060 ) N ;
    - spare_c004_nand2_0 sg13g2_nand2_1 + PLACED ( 299520 858060 ) N ;
    - spare_c004_tiehi_0 sg13g2_tiehi + PLACED ( 301440 858060 ) N ;
    - spare_c005_inv_0 sg13g2_inv_1 + PLACED ( 856800 858060 ) N ;
    - spare_c005_inv_1 sg13g2_inv_1 + PLACED ( 858240 858060 ) N ;
    - spare_c005_nand2_0 sg13g2_nand2_1 + PLACED ( 859680 858060 ) N ;
    - spare_c005_tiehi_0 sg13g2_tiehi + PLACED ( 861600 858060 ) N ;
    - spare_c006_inv_0 sg13g2_inv_1 + PLACED ( 1416480 858060 ) N ;
    - spare_c006_inv_1 sg13g2_inv_1 + PLACED ( 1417920 858060 ) N ;
    - spare_c006_nand2_0 sg13g2_nand2_1 + PLACED ( 1419360 858060 ) N ;
    - spare_c006_tiehi_0 sg13g2_tiehi + PLACED ( 1421280 858060 ) N ;
    - spare_c007_inv_0 sg13g2_inv_1 + PLACED ( 1976640 858060 ) N ;
    - spare_c007_inv_1 sg13g2_inv_1 + PLACED ( 1978080 858060 ) N ;
    - spare_c007_nand2_0 sg13g2_nand2_1 + PLACED ( 1979520 858060 ) N ;
    - spare_c007_tiehi_0 sg13g2_tiehi + PLACED ( 1981440 858060 ) N ;
    - spare_c008_inv_0 sg13g2_inv_1 + PLACED ( 2146560 498960 ) N ;
    - spare_c008_inv_1 sg13g2_inv_1 + PLACED ( 2148000 498960 ) N ;
    - spare_c008_nand2_0 sg13g2_nand2_1 + PLACED ( 2149440 498960 ) N ;
    - spare_c008_tiehi_0 sg13g2_tiehi + PLACED ( 2151360 498960 ) N ;
    - stray sg13g2_nand2_1 + PLACED ( 300000 90720 ) N ;
    - spare_c009_inv_0 sg13g2_inv_1 + PLACED ( 876800 646380 ) N ;
    - spare_c009_inv_1 sg13g2_inv_1 + PLACED ( 878240 646380 ) N ;
    - spare_c009_nand2_0 sg13g2_nand2_1 + PLACED ( 879680 646380 ) N ;
    - spare_c009_tiehi_0 sg13g2_tiehi + PLACED ( 881600 646380 ) N ;
END COMPONENTS
PINS 13 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -200000 ) ( 2000 200000 )
        + FIXED ( 500000 600000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -200000 ) ( 2000 200000 )
        + FIXED ( 550000 600000 ) N ;
    - aclk + NET aclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 850080 1163740 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 860160 1163740 ) S ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2327980 1100100 ) W ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 100380 ) E ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2327980 100380 ) W ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 870240 1163740 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 880320 1163740 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 890400 1163740 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 500 700380 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 910560 1163740 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 920640 1163740 ) S ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 924640 22680 ) ( 954640 87040 ) ;
END BLOCKAGES
REGIONS 3 ;
    - pass_stage1 ( 20160 22680 ) ( 120160 322680 ) + TYPE GUIDE ;
    - pass_stage2 ( 2160320 22680 ) ( 2260320 322680 ) + TYPE GUIDE ;
    - egress_output ( 2060320 941560 ) ( 2260320 1141560 ) + TYPE GUIDE ;
END REGIONS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 500000 22680 ) ( 500000 1141560 )
      NEW Metal5 2000 + SHAPE STRIPE ( 140160 50000 ) ( 924640 50000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 22680 600000 ) ( 2260320 600000 ) + USE POWER ;
    - VSS ( * VSS )
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 550000 22680 ) ( 550000 1141560 ) + USE GROUND ;
END SPECIALNETS
NETS 13 ;
    - aclk ( PIN aclk ) ( u_control.state CLK ) ( u_tag_unit.count CLK ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_pass_through.stage1_q\[0\] CLK ) ( u_pass_through.stage2_q\[0\] CLK ) ( out_valid CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pass_through.stage1_q\[0\] RESET_B ) ( u_pass_through.stage2_q\[0\] RESET_B ) ( out_valid RESET_B ) ( u_control.state RESET_B ) ( u_tag_unit.count RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_enable_buffer A ) + USE SIGNAL ;
    - scan_enable ( scan_enable_buffer X ) ( u_pass_through.stage1_q\[0\] SCE ) ( u_pass_through.stage2_q\[0\] SCE ) ( out_valid SCE ) ( u_control.state SCE ) ( u_tag_unit.count SCE ) + USE SIGNAL ;
    - pt_in_data[0] ( PIN pt_in_data[0] ) ( u_pass_through.stage1_q\[0\] D ) + USE SIGNAL ;
    - stage1 ( u_pass_through.stage1_q\[0\] Q ) ( u_pass_through.stage2_q\[0\] D ) ( u_pass_through.stage2_q\[0\] SCD ) + USE SIGNAL ;
    - pt_out_data[0] ( PIN pt_out_data[0] ) ( u_pass_through.stage2_q\[0\] Q ) ( out_valid D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_pass_through.stage1_q\[0\] SCD ) + USE SIGNAL ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ( PIN scan_out[0] ) ( out_valid Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tag_unit.count SCD ) ( u_tag_unit.count D ) + USE SIGNAL ;
    - tag_count ( u_tag_unit.count Q ) ( u_control.state SCD ) ( u_control.state D ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_control.state Q ) + USE SIGNAL ;
END NETS
GROUPS 3 ;
    - pass_stage1 u_pass_through.stage1_q\[0\] + REGION pass_stage1 ;
    - pass_stage2 u_pass_through.stage2_q\[0\] + REGION pass_stage2 ;
    - egress_output out_valid + REGION egress_output ;
END GROUPS
END DESIGN
