VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN placed_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 480000 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 420000 N DO 2480 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_sram0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20160 200340 ) N ;
    - u_sram1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 400320 260820 ) N ;
    - u_launch sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) FS ;
    - u_delay0 sg13g2_inv_1 + PLACED ( 19200 3780 ) FS ;
    - u_delay1 sg13g2_inv_1 + PLACED ( 21120 3780 ) FS ;
    - u_delay2 sg13g2_inv_1 + PLACED ( 23040 3780 ) FS ;
    - u_delay3 sg13g2_inv_1 + PLACED ( 24960 3780 ) FS ;
    - u_capture sg13g2_dfrbpq_1 + PLACED ( 4800 7560 ) N ;
    - u_tie_launch sg13g2_tiehi + PLACED ( 28800 3780 ) FS ;
    - u_tie_capture sg13g2_tiehi + PLACED ( 19200 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 600000 479520 ) S ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 10080 400 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 30240 400 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( u_launch VDD ) ( u_delay0 VDD ) ( u_delay1 VDD ) ( u_delay2 VDD ) ( u_delay3 VDD )
      ( u_tie_launch VDD ) ( u_tie_capture VDD ) ( u_sram0 VDD! ) ( u_sram0 VDDARRAY! )
      ( u_sram1 VDD! ) ( u_sram1 VDDARRAY! ) + USE POWER ;
    - VSS ( u_launch VSS ) ( u_delay0 VSS ) ( u_delay1 VSS ) ( u_delay2 VSS ) ( u_delay3 VSS )
      ( u_capture VSS ) ( u_tie_launch VSS ) ( u_tie_capture VSS ) ( u_sram0 VSS! ) ( u_sram1 VSS! ) + USE GROUND ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( u_launch CLK ) ( u_capture CLK ) ;
    - data_in ( PIN data_in ) ( u_launch D ) ;
    - launch_q ( u_launch Q ) ( u_delay0 A ) ;
    - delay_0 ( u_delay0 Y ) ( u_delay1 A ) ;
    - delay_1 ( u_delay1 Y ) ( u_delay2 A ) ;
    - delay_2 ( u_delay2 Y ) ( u_delay3 A ) ;
    - delay_3 ( u_delay3 Y ) ( u_capture D ) ;
    - data_out ( u_capture Q ) ( PIN data_out ) ;
    - launch_reset_b ( u_tie_launch L_HI ) ( u_launch RESET_B ) ;
    - capture_reset_b ( u_tie_capture L_HI ) ( u_capture RESET_B ) ;
END NETS
END DESIGN
