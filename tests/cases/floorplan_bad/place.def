VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spi4rx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1030080 1375920 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 2125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 2125 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_sram0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 163680 1205820 ) N ;
    - u_sram1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 163680 1008850 ) FS ;
    - u_sram2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 163680 851880 ) N ;
    - u_sram3 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 163680 654910 ) N ;
    - first_q sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) FS ;
    - last_q sg13g2_sdfrbpq_1 + PLACED ( 14400 3780 ) FS ;
    - scan_out_gate_0 sg13g2_and2_1 + PLACED ( 24000 3780 ) FS ;
END COMPONENTS
PINS 6 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 515040 1375520 ) S ;
    - rx_sample[0] + NET rx_sample[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 20160 400 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 60000 1375520 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 40000 1375520 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 50000 1375520 ) S ;
    - sys_clk + NET sys_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 515040 1375520 ) S ;
END PINS
NETS 6 ;
    - rx_clk ( PIN rx_clk ) ( first_q CLK ) ( last_q CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SCD ) ;
    - chain_0 ( first_q Q ) ( last_q SCD ) ;
    - chain_1 ( last_q Q ) ( scan_out_gate_0 A ) ;
    - scan_en ( PIN scan_en ) ( first_q SCE ) ( last_q SCE ) ( scan_out_gate_0 B ) ;
    - scan_out[0] ( scan_out_gate_0 X ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
