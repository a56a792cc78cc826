VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1830720 0 ) ( 1830720 914760 ) ( 915360 914760 ) ( 915360 1829520 ) ( 0 1829520 ) ;
ROW ROW_0 CoreSite 0 0 FS DO 3814 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 N DO 3814 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - data0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 0 ) FS ;
    - data1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1045920 0 ) FS ;
    - data2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 389340 ) FS ;
    - data3 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1045920 389340 ) N ;
    - check0 RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1045920 589680 ) FS ;
    - check1 RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1292640 589680 ) FS ;
    - lockmap RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 547680 589680 ) FS ;
    - tag0 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 0 1708560 ) N ;
    - tag1 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 0 1489320 ) FS ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 900000 3780 ) N ;
    - second_flop sg13g2_sdfrbpq_1 + PLACED ( 789600 0 ) FS ;
    - plain_flop sg13g2_dfrbpq_1 + PLACED ( 820000 3780 ) N ;
    - clock_buffer sg13g2_buf_4 + PLACED ( 860000 0 ) FS ;
    - enable_buffer sg13g2_buf_4 + PLACED ( 880000 0 ) FS ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 1000 ) + FIXED ( 900000 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 1000 ) + FIXED ( 910080 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 1000 ) + FIXED ( 920160 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 1000 ) + FIXED ( 930240 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 1000 ) + FIXED ( 940320 0 ) N ;
    - s_axi_arvalid + NET s_axi_arvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 1000 ) + FIXED ( 950400 0 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -100 0 ) ( 100 1000 ) + FIXED ( 1200000 913760 ) N ;
    - mem_req_valid + NET mem_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -100 ) ( 1000 100 ) + FIXED ( 0 300000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_tree ( clock_buffer X ) ( first_flop CLK ) ( plain_flop CLK ) ;
    - hclk ( PIN hclk ) ( second_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( enable_buffer A ) ;
    - scan_enable ( enable_buffer X ) ( first_flop SCE ) ( second_flop SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SCD ) ;
    - stage ( first_flop Q ) ( second_flop SCD ) ( second_flop D ) ( PIN mem_req_valid ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_flop Q ) ;
END NETS
END DESIGN
