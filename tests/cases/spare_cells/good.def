VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcoh_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50760 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 900 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - spare_i00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 21060 1350 ) FS ;
    - spare_i00_inv_0 INVx2_ASAP7_75t_L + PLACED ( 21222 1350 ) FS ;
    - spare_i00_inv_1 INVx2_ASAP7_75t_L + PLACED ( 21438 1350 ) FS ;
    - spare_i00_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 21654 1350 ) FS ;
    - spare_i00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 21924 1350 ) FS ;
    - spare_i00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 22248 1350 ) FS ;
    - spare_i00_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 22572 1350 ) FS ;
    - spare_i00_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 22896 1350 ) FS ;
    - spare_i00_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 21060 1620 ) N ;
    - spare_i00_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 21384 1620 ) N ;
    - spare_i00_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 21708 1620 ) N ;
    - spare_i00_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 22140 1620 ) N ;
    - spare_i00_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 22572 1620 ) N ;
    - spare_i00_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 23112 1620 ) N ;
    - spare_i00_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 23760 1620 ) N ;
    - u_in INVx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - u_gate0 NAND2xp5_ASAP7_75t_R + PLACED ( 11880 1890 ) FS ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 1080 ) N ;
    - u_gate1 NAND2xp5_ASAP7_75t_R + PLACED ( 36180 1890 ) FS ;
    - u_out BUFx2_ASAP7_75t_R + PLACED ( 38880 1080 ) N ;
    - fill_0 DECAPx4_ASAP7_75t_R + PLACED ( 44280 1890 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK ;
    - in_a ( PIN in_a ) ( u_in A ) + USE SIGNAL ;
    - n1 ( u_in Y ) ( u_gate0 A ) ( u_gate1 B ) + USE SIGNAL ;
    - n2 ( u_gate0 Y ) ( u_flop D ) + USE SIGNAL ;
    - n3 ( u_flop QN ) ( u_gate0 B ) ( u_gate1 A ) + USE SIGNAL ;
    - n4 ( u_gate1 Y ) ( u_out A ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( u_out Y ) + USE SIGNAL ;
    - spare_i00_lo ( spare_i00_tielo L ) ( spare_i00_inv_0 A ) ( spare_i00_inv_1 A ) ( spare_i00_buf_0 A )
      ( spare_i00_nand2_0 A ) ( spare_i00_nand2_0 B ) ( spare_i00_nand2_1 A ) ( spare_i00_nand2_1 B )
      ( spare_i00_nor2_0 A ) ( spare_i00_nor2_0 B ) ( spare_i00_nor2_1 A ) ( spare_i00_nor2_1 B )
      ( spare_i00_and2_0 A ) ( spare_i00_and2_0 B ) ( spare_i00_or2_0 A ) ( spare_i00_or2_0 B )
      ( spare_i00_aoi21_0 A1 ) ( spare_i00_aoi21_0 A2 ) ( spare_i00_aoi21_0 B )
      ( spare_i00_oai21_0 A1 ) ( spare_i00_oai21_0 A2 ) ( spare_i00_oai21_0 B )
      ( spare_i00_aoi22_0 A1 ) ( spare_i00_aoi22_0 A2 ) ( spare_i00_aoi22_0 B1 ) ( spare_i00_aoi22_0 B2 )
      ( spare_i00_xor2_0 A ) ( spare_i00_xor2_0 B )
      ( spare_i00_dff_0 CLK ) ( spare_i00_dff_0 D ) ( spare_i00_dff_0 SE ) ( spare_i00_dff_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
