VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 79380 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 56700 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 60480 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 64260 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 68040 FS DO 190 BY 1 STEP 480 0 ;
COMPONENTS 44 ;
    - c0 sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - c1 sg13g2_nand2_1 + PLACED ( 10560 3780 ) N ;
    - c2 sg13g2_nor2_1 + PLACED ( 16320 3780 ) N ;
    - c3 sg13g2_buf_1 + PLACED ( 22080 3780 ) FS ;
    - c4 sg13g2_dfrbpq_1 + PLACED ( 27840 3780 ) N ;
    - c5 sg13g2_inv_1 + PLACED ( 33600 3780 ) N ;
    - c6 sg13g2_nand2_1 + PLACED ( 39360 3780 ) N ;
    - c7 sg13g2_nor2_1 + PLACED ( 45120 3780 ) N ;
    - c8 sg13g2_buf_1 + PLACED ( 4800 7560 ) FS ;
    - c9 sg13g2_dfrbpq_1 + PLACED ( 10560 7560 ) FS ;
    - c10 sg13g2_inv_1 + PLACED ( 16320 7560 ) FS ;
    - c11 sg13g2_nand2_1 + PLACED ( 22080 7560 ) FS ;
    - c12 sg13g2_nor2_1 + PLACED ( 27840 7560 ) FS ;
    - c13 sg13g2_buf_1 + PLACED ( 33600 7560 ) FS ;
    - c14 sg13g2_dfrbpq_1 + PLACED ( 39360 7560 ) FS ;
    - c15 sg13g2_inv_1 + PLACED ( 45120 7560 ) FS ;
    - c16 sg13g2_nand2_1 + PLACED ( 4800 11340 ) N ;
    - c17 sg13g2_nor2_1 + PLACED ( 10560 11340 ) FS ;
    - c18 sg13g2_buf_1 + PLACED ( 16320 11340 ) N ;
    - c19 sg13g2_dfrbpq_1 + PLACED ( 22080 11340 ) N ;
    - c20 sg13g2_inv_1 + PLACED ( 27840 11340 ) N ;
    - c21 sg13g2_nand2_1 + PLACED ( 33600 11340 ) N ;
    - c22 sg13g2_nor2_1 + PLACED ( 39360 11340 ) N ;
    - c23 sg13g2_buf_1 + PLACED ( 45120 11340 ) N ;
    - c24 sg13g2_dfrbpq_1 + PLACED ( 4800 15120 ) FS ;
    - c25 sg13g2_inv_1 + PLACED ( 10560 15120 ) FS ;
    - c26 sg13g2_nand2_1 + PLACED ( 16320 15120 ) FS ;
    - c27 sg13g2_nor2_1 + PLACED ( 22080 15120 ) FS ;
    - c28 sg13g2_buf_1 + PLACED ( 27840 15120 ) FS ;
    - c29 sg13g2_dfrbpq_1 + PLACED ( 33600 15120 ) FS ;
    - c30 sg13g2_inv_1 + PLACED ( 39360 15120 ) N ;
    - c31 sg13g2_nand2_1 + PLACED ( 45120 15120 ) FS ;
    - c32 sg13g2_nor2_1 + PLACED ( 4800 18900 ) N ;
    - c33 sg13g2_buf_1 + PLACED ( 10560 18900 ) N ;
    - c34 sg13g2_dfrbpq_1 + PLACED ( 16320 18900 ) N ;
    - c35 sg13g2_inv_1 + PLACED ( 22080 18900 ) N ;
    - c36 sg13g2_nand2_1 + PLACED ( 27840 18900 ) N ;
    - c37 sg13g2_nor2_1 + PLACED ( 33600 18900 ) N ;
    - c38 sg13g2_buf_1 + PLACED ( 39360 18900 ) N ;
    - c39 sg13g2_dfrbpq_1 + PLACED ( 45120 18900 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 6720 3780 ) N ;
    - FILLER_0_2 sg13g2_fill_1 + SOURCE DIST + PLACED ( 7680 3780 ) N ;
    - u_ram0 ram_block + FIXED ( 60000 40000 ) N ;
    - u_ram1 ram_block + FIXED ( 60000 60000 ) FS ;
END COMPONENTS
PINS 7 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 10080 360 ) N ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 19680 360 ) N ;
    - in_c + NET in_c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 29280 360 ) N ;
    - in_d + NET in_d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 38880 360 ) N ;
    - out_a + NET out_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 30240 79020 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 40320 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal4 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 50400 39900 ) N ;
END PINS
NETS 42 ;
    - n0 ( c0 Y ) ( c1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( * 100 ) ;
    - n1 ( c1 Y ) ( c2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 100 0 ) ( * 100 ) ;
    - n2 ( c2 Y ) ( c3 A ) + USE SIGNAL
      + ROUTED Metal2 ( 200 0 ) ( * 100 ) ;
    - n3 ( c3 X ) ( c4 D ) + USE SIGNAL
      + ROUTED Metal2 ( 300 0 ) ( * 100 ) ;
    - n4 ( c4 Q ) ( c5 A ) + USE SIGNAL
      + ROUTED Metal2 ( 400 0 ) ( * 100 ) ;
    - n5 ( c5 Y ) ( c6 A ) + USE SIGNAL
      + ROUTED Metal2 ( 500 0 ) ( * 100 ) ;
    - n6 ( c6 Y ) ( c7 A ) + USE SIGNAL
      + ROUTED Metal2 ( 600 0 ) ( * 100 ) ;
    - n7 ( c7 Y ) ( c8 A ) + USE SIGNAL
      + ROUTED Metal2 ( 700 0 ) ( * 100 ) ;
    - n8 ( c8 X ) ( c9 D ) + USE SIGNAL
      + ROUTED Metal2 ( 800 0 ) ( * 100 ) ;
    - n9 ( c9 Q ) ( c10 A ) + USE SIGNAL
      + ROUTED Metal2 ( 900 0 ) ( * 100 ) ;
    - n10 ( c10 Y ) ( c11 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 0 ) ( * 100 ) ;
    - n11 ( c11 Y ) ( c12 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1100 0 ) ( * 100 ) ;
    - n12 ( c12 Y ) ( c13 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1200 0 ) ( * 100 ) ;
    - n13 ( c13 X ) ( c14 D ) + USE SIGNAL
      + ROUTED Metal2 ( 1300 0 ) ( * 100 ) ;
    - n14 ( c14 Q ) ( c15 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1400 0 ) ( * 100 ) ;
    - n15 ( c15 Y ) ( c16 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1500 0 ) ( * 100 ) ;
    - n16 ( c16 Y ) ( c17 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1600 0 ) ( * 100 ) ;
    - n17 ( c17 Y ) ( c18 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1700 0 ) ( * 100 ) ;
    - n18 ( c18 X ) ( c19 D ) + USE SIGNAL
      + ROUTED Metal2 ( 1800 0 ) ( * 100 ) ;
    - n19 ( c19 Q ) ( c20 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1900 0 ) ( * 100 ) ;
    - n20 ( c20 Y ) ( c21 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2000 0 ) ( * 100 ) ;
    - n21 ( c21 Y ) ( c22 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2100 0 ) ( * 100 ) ;
    - n22 ( c22 Y ) ( c23 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2200 0 ) ( * 100 ) ;
    - n23 ( c23 X ) ( c24 D ) + USE SIGNAL
      + ROUTED Metal2 ( 2300 0 ) ( * 100 ) ;
    - n24 ( c24 Q ) ( c25 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2400 0 ) ( * 100 ) ;
    - n25 ( c25 Y ) ( c26 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2500 0 ) ( * 100 ) ;
    - n26 ( c26 Y ) ( c27 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2600 0 ) ( * 100 ) ;
    - n27 ( c27 Y ) ( c28 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2700 0 ) ( * 100 ) ;
    - n28 ( c28 X ) ( c29 D ) + USE SIGNAL
      + ROUTED Metal2 ( 2800 0 ) ( * 100 ) ;
    - n29 ( c29 Q ) ( c30 A ) + USE SIGNAL
      + ROUTED Metal2 ( 2900 0 ) ( * 100 ) ;
    - n30 ( c30 Y ) ( c31 A ) + USE SIGNAL
      + ROUTED Metal2 ( 3000 0 ) ( * 100 ) ;
    - n31 ( c31 Y ) ( c32 A ) + USE SIGNAL
      + ROUTED Metal2 ( 3100 0 ) ( * 100 ) ;
    - n32 ( c32 Y ) ( c33 A ) + USE SIGNAL
      + ROUTED Metal2 ( 3200 0 ) ( * 100 ) ;
    - n33 ( c33 X ) ( c34 D ) + USE SIGNAL
      + ROUTED Metal2 ( 3300 0 ) ( * 100 ) ;
    - n34 ( c34 Q ) ( c35 A ) + USE SIGNAL
      + ROUTED Metal2 ( 3400 0 ) ( * 100 ) ;
    - n35 ( c35 Y ) ( c36 A ) + USE SIGNAL
      + ROUTED Metal2 ( 3500 0 ) ( * 100 ) ;
    - n36 ( c36 Y ) ( c37 A ) + USE SIGNAL
      + ROUTED Metal2 ( 3600 0 ) ( * 100 ) ;
    - n37 ( c37 Y ) ( c38 A ) + USE SIGNAL
      + ROUTED Metal2 ( 3700 0 ) ( * 100 ) ;
    - n38 ( c38 X ) ( c39 D ) + USE SIGNAL
      + ROUTED Metal2 ( 3800 0 ) ( * 100 ) ;
    - n39 ( c39 Q ) ( c0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 3900 0 ) ( * 100 ) ;
    - in_a ( PIN in_a ) ( c0 B ) + USE SIGNAL
      + ROUTED Metal2 ( 10080 360 ) ( * 3780 ) ;
    - clk ( PIN clk ) ( c4 CLK ) ( c9 CLK ) + USE SIGNAL
      + ROUTED Metal3 ( 360 40320 ) ( 9000 * ) ;
END NETS
END DESIGN
