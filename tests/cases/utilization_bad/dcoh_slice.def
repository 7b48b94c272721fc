VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcoh_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 250 ;
    - tap_0_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - r0_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - r0_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - r0_g0 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - r0_g1 NAND2xp5_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - fill_0_0 FILLER_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - fill_0_1 FILLER_ASAP7_75t_R + PLACED ( 4428 1080 ) N ;
    - fill_0_2 FILLER_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - fill_0_3 FILLER_ASAP7_75t_R + PLACED ( 4644 1080 ) N ;
    - fill_0_4 FILLER_ASAP7_75t_R + PLACED ( 4752 1080 ) N ;
    - fill_0_5 FILLER_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - fill_0_6 FILLER_ASAP7_75t_R + PLACED ( 4968 1080 ) N ;
    - fill_0_7 FILLER_ASAP7_75t_R + PLACED ( 5076 1080 ) N ;
    - fill_0_8 FILLER_ASAP7_75t_R + PLACED ( 5184 1080 ) N ;
    - fill_0_9 FILLER_ASAP7_75t_R + PLACED ( 5292 1080 ) N ;
    - fill_0_10 FILLER_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - fill_0_11 FILLER_ASAP7_75t_R + PLACED ( 5508 1080 ) N ;
    - fill_0_12 FILLER_ASAP7_75t_R + PLACED ( 5616 1080 ) N ;
    - fill_0_13 FILLER_ASAP7_75t_R + PLACED ( 5724 1080 ) N ;
    - fill_0_14 FILLER_ASAP7_75t_R + PLACED ( 5832 1080 ) N ;
    - fill_0_15 FILLER_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - fill_0_16 FILLER_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
    - fill_0_17 FILLER_ASAP7_75t_R + PLACED ( 6156 1080 ) N ;
    - fill_0_18 FILLER_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
    - tap_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 6372 1080 ) N ;
    - tap_1_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - r1_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - r1_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1350 ) FS ;
    - r1_g0 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 1350 ) FS ;
    - r1_g1 NAND2xp5_ASAP7_75t_R + PLACED ( 4104 1350 ) FS ;
    - fill_1_0 FILLER_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - fill_1_1 FILLER_ASAP7_75t_R + PLACED ( 4428 1350 ) FS ;
    - fill_1_2 FILLER_ASAP7_75t_R + PLACED ( 4536 1350 ) FS ;
    - fill_1_3 FILLER_ASAP7_75t_R + PLACED ( 4644 1350 ) FS ;
    - fill_1_4 FILLER_ASAP7_75t_R + PLACED ( 4752 1350 ) FS ;
    - fill_1_5 FILLER_ASAP7_75t_R + PLACED ( 4860 1350 ) FS ;
    - fill_1_6 FILLER_ASAP7_75t_R + PLACED ( 4968 1350 ) FS ;
    - fill_1_7 FILLER_ASAP7_75t_R + PLACED ( 5076 1350 ) FS ;
    - fill_1_8 FILLER_ASAP7_75t_R + PLACED ( 5184 1350 ) FS ;
    - fill_1_9 FILLER_ASAP7_75t_R + PLACED ( 5292 1350 ) FS ;
    - fill_1_10 FILLER_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - fill_1_11 FILLER_ASAP7_75t_R + PLACED ( 5508 1350 ) FS ;
    - fill_1_12 FILLER_ASAP7_75t_R + PLACED ( 5616 1350 ) FS ;
    - fill_1_13 FILLER_ASAP7_75t_R + PLACED ( 5724 1350 ) FS ;
    - fill_1_14 FILLER_ASAP7_75t_R + PLACED ( 5832 1350 ) FS ;
    - fill_1_15 FILLER_ASAP7_75t_R + PLACED ( 5940 1350 ) FS ;
    - fill_1_16 FILLER_ASAP7_75t_R + PLACED ( 6048 1350 ) FS ;
    - fill_1_17 FILLER_ASAP7_75t_R + PLACED ( 6156 1350 ) FS ;
    - fill_1_18 FILLER_ASAP7_75t_R + PLACED ( 6264 1350 ) FS ;
    - tap_1_1 TAPCELL_ASAP7_75t_R + PLACED ( 6372 1350 ) FS ;
    - tap_2_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - r2_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
    - r2_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1620 ) N ;
    - r2_g0 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 1620 ) N ;
    - r2_g1 NAND2xp5_ASAP7_75t_R + PLACED ( 4104 1620 ) N ;
    - fill_2_0 FILLER_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - fill_2_1 FILLER_ASAP7_75t_R + PLACED ( 4428 1620 ) N ;
    - fill_2_2 FILLER_ASAP7_75t_R + PLACED ( 4536 1620 ) N ;
    - fill_2_3 FILLER_ASAP7_75t_R + PLACED ( 4644 1620 ) N ;
    - fill_2_4 FILLER_ASAP7_75t_R + PLACED ( 4752 1620 ) N ;
    - fill_2_5 FILLER_ASAP7_75t_R + PLACED ( 4860 1620 ) N ;
    - fill_2_6 FILLER_ASAP7_75t_R + PLACED ( 4968 1620 ) N ;
    - fill_2_7 FILLER_ASAP7_75t_R + PLACED ( 5076 1620 ) N ;
    - fill_2_8 FILLER_ASAP7_75t_R + PLACED ( 5184 1620 ) N ;
    - fill_2_9 FILLER_ASAP7_75t_R + PLACED ( 5292 1620 ) N ;
    - fill_2_10 FILLER_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - fill_2_11 FILLER_ASAP7_75t_R + PLACED ( 5508 1620 ) N ;
    - fill_2_12 FILLER_ASAP7_75t_R + PLACED ( 5616 1620 ) N ;
    - fill_2_13 FILLER_ASAP7_75t_R + PLACED ( 5724 1620 ) N ;
    - fill_2_14 FILLER_ASAP7_75t_R + PLACED ( 5832 1620 ) N ;
    - fill_2_15 FILLER_ASAP7_75t_R + PLACED ( 5940 1620 ) N ;
    - fill_2_16 FILLER_ASAP7_75t_R + PLACED ( 6048 1620 ) N ;
    - fill_2_17 FILLER_ASAP7_75t_R + PLACED ( 6156 1620 ) N ;
    - fill_2_18 FILLER_ASAP7_75t_R + PLACED ( 6264 1620 ) N ;
    - tap_2_1 TAPCELL_ASAP7_75t_R + PLACED ( 6372 1620 ) N ;
    - tap_3_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - r3_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
    - r3_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1890 ) FS ;
    - r3_g0 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 1890 ) FS ;
    - r3_g1 NAND2xp5_ASAP7_75t_R + PLACED ( 4104 1890 ) FS ;
    - fill_3_0 FILLER_ASAP7_75t_R + PLACED ( 4320 1890 ) FS ;
    - fill_3_1 FILLER_ASAP7_75t_R + PLACED ( 4428 1890 ) FS ;
    - fill_3_2 FILLER_ASAP7_75t_R + PLACED ( 4536 1890 ) FS ;
    - fill_3_3 FILLER_ASAP7_75t_R + PLACED ( 4644 1890 ) FS ;
    - fill_3_4 FILLER_ASAP7_75t_R + PLACED ( 4752 1890 ) FS ;
    - fill_3_5 FILLER_ASAP7_75t_R + PLACED ( 4860 1890 ) FS ;
    - fill_3_6 FILLER_ASAP7_75t_R + PLACED ( 4968 1890 ) FS ;
    - fill_3_7 FILLER_ASAP7_75t_R + PLACED ( 5076 1890 ) FS ;
    - fill_3_8 FILLER_ASAP7_75t_R + PLACED ( 5184 1890 ) FS ;
    - fill_3_9 FILLER_ASAP7_75t_R + PLACED ( 5292 1890 ) FS ;
    - fill_3_10 FILLER_ASAP7_75t_R + PLACED ( 5400 1890 ) FS ;
    - fill_3_11 FILLER_ASAP7_75t_R + PLACED ( 5508 1890 ) FS ;
    - fill_3_12 FILLER_ASAP7_75t_R + PLACED ( 5616 1890 ) FS ;
    - fill_3_13 FILLER_ASAP7_75t_R + PLACED ( 5724 1890 ) FS ;
    - fill_3_14 FILLER_ASAP7_75t_R + PLACED ( 5832 1890 ) FS ;
    - fill_3_15 FILLER_ASAP7_75t_R + PLACED ( 5940 1890 ) FS ;
    - fill_3_16 FILLER_ASAP7_75t_R + PLACED ( 6048 1890 ) FS ;
    - fill_3_17 FILLER_ASAP7_75t_R + PLACED ( 6156 1890 ) FS ;
    - fill_3_18 FILLER_ASAP7_75t_R + PLACED ( 6264 1890 ) FS ;
    - tap_3_1 TAPCELL_ASAP7_75t_R + PLACED ( 6372 1890 ) FS ;
    - tap_4_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - r4_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2160 ) N ;
    - r4_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2160 ) N ;
    - r4_g0 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 2160 ) N ;
    - r4_g1 NAND2xp5_ASAP7_75t_R + PLACED ( 4104 2160 ) N ;
    - fill_4_0 FILLER_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - fill_4_1 FILLER_ASAP7_75t_R + PLACED ( 4428 2160 ) N ;
    - fill_4_2 FILLER_ASAP7_75t_R + PLACED ( 4536 2160 ) N ;
    - fill_4_3 FILLER_ASAP7_75t_R + PLACED ( 4644 2160 ) N ;
    - fill_4_4 FILLER_ASAP7_75t_R + PLACED ( 4752 2160 ) N ;
    - fill_4_5 FILLER_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - fill_4_6 FILLER_ASAP7_75t_R + PLACED ( 4968 2160 ) N ;
    - fill_4_7 FILLER_ASAP7_75t_R + PLACED ( 5076 2160 ) N ;
    - fill_4_8 FILLER_ASAP7_75t_R + PLACED ( 5184 2160 ) N ;
    - fill_4_9 FILLER_ASAP7_75t_R + PLACED ( 5292 2160 ) N ;
    - fill_4_10 FILLER_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - fill_4_11 FILLER_ASAP7_75t_R + PLACED ( 5508 2160 ) N ;
    - fill_4_12 FILLER_ASAP7_75t_R + PLACED ( 5616 2160 ) N ;
    - fill_4_13 FILLER_ASAP7_75t_R + PLACED ( 5724 2160 ) N ;
    - fill_4_14 FILLER_ASAP7_75t_R + PLACED ( 5832 2160 ) N ;
    - fill_4_15 FILLER_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - fill_4_16 FILLER_ASAP7_75t_R + PLACED ( 6048 2160 ) N ;
    - fill_4_17 FILLER_ASAP7_75t_R + PLACED ( 6156 2160 ) N ;
    - fill_4_18 FILLER_ASAP7_75t_R + PLACED ( 6264 2160 ) N ;
    - tap_4_1 TAPCELL_ASAP7_75t_R + PLACED ( 6372 2160 ) N ;
    - tap_5_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - r5_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2430 ) FS ;
    - r5_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2430 ) FS ;
    - r5_g0 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 2430 ) FS ;
    - r5_g1 NAND2xp5_ASAP7_75t_R + PLACED ( 4104 2430 ) FS ;
    - fill_5_0 FILLER_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - fill_5_1 FILLER_ASAP7_75t_R + PLACED ( 4428 2430 ) FS ;
    - fill_5_2 FILLER_ASAP7_75t_R + PLACED ( 4536 2430 ) FS ;
    - fill_5_3 FILLER_ASAP7_75t_R + PLACED ( 4644 2430 ) FS ;
    - fill_5_4 FILLER_ASAP7_75t_R + PLACED ( 4752 2430 ) FS ;
    - fill_5_5 FILLER_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
    - fill_5_6 FILLER_ASAP7_75t_R + PLACED ( 4968 2430 ) FS ;
    - fill_5_7 FILLER_ASAP7_75t_R + PLACED ( 5076 2430 ) FS ;
    - fill_5_8 FILLER_ASAP7_75t_R + PLACED ( 5184 2430 ) FS ;
    - fill_5_9 FILLER_ASAP7_75t_R + PLACED ( 5292 2430 ) FS ;
    - fill_5_10 FILLER_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
    - fill_5_11 FILLER_ASAP7_75t_R + PLACED ( 5508 2430 ) FS ;
    - fill_5_12 FILLER_ASAP7_75t_R + PLACED ( 5616 2430 ) FS ;
    - fill_5_13 FILLER_ASAP7_75t_R + PLACED ( 5724 2430 ) FS ;
    - fill_5_14 FILLER_ASAP7_75t_R + PLACED ( 5832 2430 ) FS ;
    - fill_5_15 FILLER_ASAP7_75t_R + PLACED ( 5940 2430 ) FS ;
    - fill_5_16 FILLER_ASAP7_75t_R + PLACED ( 6048 2430 ) FS ;
    - fill_5_17 FILLER_ASAP7_75t_R + PLACED ( 6156 2430 ) FS ;
    - fill_5_18 FILLER_ASAP7_75t_R + PLACED ( 6264 2430 ) FS ;
    - tap_5_1 TAPCELL_ASAP7_75t_R + PLACED ( 6372 2430 ) FS ;
    - tap_6_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - r6_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2700 ) N ;
    - r6_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2700 ) N ;
    - r6_g0 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 2700 ) N ;
    - r6_g1 NAND2xp5_ASAP7_75t_R + PLACED ( 4104 2700 ) N ;
    - fill_6_0 FILLER_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - fill_6_1 FILLER_ASAP7_75t_R + PLACED ( 4428 2700 ) N ;
    - fill_6_2 FILLER_ASAP7_75t_R + PLACED ( 4536 2700 ) N ;
    - fill_6_3 FILLER_ASAP7_75t_R + PLACED ( 4644 2700 ) N ;
    - fill_6_4 FILLER_ASAP7_75t_R + PLACED ( 4752 2700 ) N ;
    - fill_6_5 FILLER_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - fill_6_6 FILLER_ASAP7_75t_R + PLACED ( 4968 2700 ) N ;
    - fill_6_7 FILLER_ASAP7_75t_R + PLACED ( 5076 2700 ) N ;
    - fill_6_8 FILLER_ASAP7_75t_R + PLACED ( 5184 2700 ) N ;
    - fill_6_9 FILLER_ASAP7_75t_R + PLACED ( 5292 2700 ) N ;
    - fill_6_10 FILLER_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
    - fill_6_11 FILLER_ASAP7_75t_R + PLACED ( 5508 2700 ) N ;
    - fill_6_12 FILLER_ASAP7_75t_R + PLACED ( 5616 2700 ) N ;
    - fill_6_13 FILLER_ASAP7_75t_R + PLACED ( 5724 2700 ) N ;
    - fill_6_14 FILLER_ASAP7_75t_R + PLACED ( 5832 2700 ) N ;
    - fill_6_15 FILLER_ASAP7_75t_R + PLACED ( 5940 2700 ) N ;
    - fill_6_16 FILLER_ASAP7_75t_R + PLACED ( 6048 2700 ) N ;
    - fill_6_17 FILLER_ASAP7_75t_R + PLACED ( 6156 2700 ) N ;
    - fill_6_18 FILLER_ASAP7_75t_R + PLACED ( 6264 2700 ) N ;
    - tap_6_1 TAPCELL_ASAP7_75t_R + PLACED ( 6372 2700 ) N ;
    - tap_7_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - r7_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2970 ) FS ;
    - r7_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2970 ) FS ;
    - r7_g0 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 2970 ) FS ;
    - r7_g1 NAND2xp5_ASAP7_75t_R + PLACED ( 4104 2970 ) FS ;
    - fill_7_0 FILLER_ASAP7_75t_R + PLACED ( 4320 2970 ) FS ;
    - fill_7_1 FILLER_ASAP7_75t_R + PLACED ( 4428 2970 ) FS ;
    - fill_7_2 FILLER_ASAP7_75t_R + PLACED ( 4536 2970 ) FS ;
    - fill_7_3 FILLER_ASAP7_75t_R + PLACED ( 4644 2970 ) FS ;
    - fill_7_4 FILLER_ASAP7_75t_R + PLACED ( 4752 2970 ) FS ;
    - fill_7_5 FILLER_ASAP7_75t_R + PLACED ( 4860 2970 ) FS ;
    - fill_7_6 FILLER_ASAP7_75t_R + PLACED ( 4968 2970 ) FS ;
    - fill_7_7 FILLER_ASAP7_75t_R + PLACED ( 5076 2970 ) FS ;
    - fill_7_8 FILLER_ASAP7_75t_R + PLACED ( 5184 2970 ) FS ;
    - fill_7_9 FILLER_ASAP7_75t_R + PLACED ( 5292 2970 ) FS ;
    - fill_7_10 FILLER_ASAP7_75t_R + PLACED ( 5400 2970 ) FS ;
    - fill_7_11 FILLER_ASAP7_75t_R + PLACED ( 5508 2970 ) FS ;
    - fill_7_12 FILLER_ASAP7_75t_R + PLACED ( 5616 2970 ) FS ;
    - fill_7_13 FILLER_ASAP7_75t_R + PLACED ( 5724 2970 ) FS ;
    - fill_7_14 FILLER_ASAP7_75t_R + PLACED ( 5832 2970 ) FS ;
    - fill_7_15 FILLER_ASAP7_75t_R + PLACED ( 5940 2970 ) FS ;
    - fill_7_16 FILLER_ASAP7_75t_R + PLACED ( 6048 2970 ) FS ;
    - fill_7_17 FILLER_ASAP7_75t_R + PLACED ( 6156 2970 ) FS ;
    - fill_7_18 FILLER_ASAP7_75t_R + PLACED ( 6264 2970 ) FS ;
    - tap_7_1 TAPCELL_ASAP7_75t_R + PLACED ( 6372 2970 ) FS ;
    - tap_8_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - r8_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 3240 ) N ;
    - r8_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 3240 ) N ;
    - r8_g0 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 3240 ) N ;
    - r8_g1 NAND2xp5_ASAP7_75t_R + PLACED ( 4104 3240 ) N ;
    - fill_8_0 FILLER_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - fill_8_1 FILLER_ASAP7_75t_R + PLACED ( 4428 3240 ) N ;
    - fill_8_2 FILLER_ASAP7_75t_R + PLACED ( 4536 3240 ) N ;
    - fill_8_3 FILLER_ASAP7_75t_R + PLACED ( 4644 3240 ) N ;
    - fill_8_4 FILLER_ASAP7_75t_R + PLACED ( 4752 3240 ) N ;
    - fill_8_5 FILLER_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - fill_8_6 FILLER_ASAP7_75t_R + PLACED ( 4968 3240 ) N ;
    - fill_8_7 FILLER_ASAP7_75t_R + PLACED ( 5076 3240 ) N ;
    - fill_8_8 FILLER_ASAP7_75t_R + PLACED ( 5184 3240 ) N ;
    - fill_8_9 FILLER_ASAP7_75t_R + PLACED ( 5292 3240 ) N ;
    - fill_8_10 FILLER_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - fill_8_11 FILLER_ASAP7_75t_R + PLACED ( 5508 3240 ) N ;
    - fill_8_12 FILLER_ASAP7_75t_R + PLACED ( 5616 3240 ) N ;
    - fill_8_13 FILLER_ASAP7_75t_R + PLACED ( 5724 3240 ) N ;
    - fill_8_14 FILLER_ASAP7_75t_R + PLACED ( 5832 3240 ) N ;
    - fill_8_15 FILLER_ASAP7_75t_R + PLACED ( 5940 3240 ) N ;
    - fill_8_16 FILLER_ASAP7_75t_R + PLACED ( 6048 3240 ) N ;
    - fill_8_17 FILLER_ASAP7_75t_R + PLACED ( 6156 3240 ) N ;
    - fill_8_18 FILLER_ASAP7_75t_R + PLACED ( 6264 3240 ) N ;
    - tap_8_1 TAPCELL_ASAP7_75t_R + PLACED ( 6372 3240 ) N ;
    - tap_9_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
    - r9_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 3510 ) FS ;
    - r9_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 3510 ) FS ;
    - r9_g0 NAND2xp5_ASAP7_75t_R + PLACED ( 3888 3510 ) FS ;
    - r9_g1 NAND2xp5_ASAP7_75t_R + PLACED ( 4104 3510 ) FS ;
    - fill_9_0 FILLER_ASAP7_75t_R + PLACED ( 4320 3510 ) FS ;
    - fill_9_1 FILLER_ASAP7_75t_R + PLACED ( 4428 3510 ) FS ;
    - fill_9_2 FILLER_ASAP7_75t_R + PLACED ( 4536 3510 ) FS ;
    - fill_9_3 FILLER_ASAP7_75t_R + PLACED ( 4644 3510 ) FS ;
    - fill_9_4 FILLER_ASAP7_75t_R + PLACED ( 4752 3510 ) FS ;
    - fill_9_5 FILLER_ASAP7_75t_R + PLACED ( 4860 3510 ) FS ;
    - fill_9_6 FILLER_ASAP7_75t_R + PLACED ( 4968 3510 ) FS ;
    - fill_9_7 FILLER_ASAP7_75t_R + PLACED ( 5076 3510 ) FS ;
    - fill_9_8 FILLER_ASAP7_75t_R + PLACED ( 5184 3510 ) FS ;
    - fill_9_9 FILLER_ASAP7_75t_R + PLACED ( 5292 3510 ) FS ;
    - fill_9_10 FILLER_ASAP7_75t_R + PLACED ( 5400 3510 ) FS ;
    - fill_9_11 FILLER_ASAP7_75t_R + PLACED ( 5508 3510 ) FS ;
    - fill_9_12 FILLER_ASAP7_75t_R + PLACED ( 5616 3510 ) FS ;
    - fill_9_13 FILLER_ASAP7_75t_R + PLACED ( 5724 3510 ) FS ;
    - fill_9_14 FILLER_ASAP7_75t_R + PLACED ( 5832 3510 ) FS ;
    - fill_9_15 FILLER_ASAP7_75t_R + PLACED ( 5940 3510 ) FS ;
    - fill_9_16 FILLER_ASAP7_75t_R + PLACED ( 6048 3510 ) FS ;
    - fill_9_17 FILLER_ASAP7_75t_R + PLACED ( 6156 3510 ) FS ;
    - fill_9_18 FILLER_ASAP7_75t_R + PLACED ( 6264 3510 ) FS ;
    - tap_9_1 TAPCELL_ASAP7_75t_R + PLACED ( 6372 3510 ) FS ;
END COMPONENTS
END DESIGN
