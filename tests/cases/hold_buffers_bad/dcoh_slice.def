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
COMPONENTS 80 ;
    - tap_0_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - r0_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - r0_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - r0_g0 AO22x1_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - r0_g1 AO22x1_ASAP7_75t_R + PLACED ( 4374 1080 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 5238 1080 ) N ;
    - tap_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 5616 1080 ) N ;
    - tap_1_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - r1_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - r1_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1350 ) FS ;
    - r1_g0 AO22x1_ASAP7_75t_R + PLACED ( 3888 1350 ) FS ;
    - r1_g1 AO22x1_ASAP7_75t_R + PLACED ( 4374 1350 ) FS ;
    - hold5 HB4xp67_ASAP7_75t_R + PLACED ( 4860 1350 ) FS ;
    - hold6 HB4xp67_ASAP7_75t_R + PLACED ( 5238 1350 ) FS ;
    - tap_1_1 TAPCELL_ASAP7_75t_R + PLACED ( 5616 1350 ) FS ;
    - tap_2_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - r2_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
    - r2_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1620 ) N ;
    - r2_g0 AO22x1_ASAP7_75t_R + PLACED ( 3888 1620 ) N ;
    - r2_g1 AO22x1_ASAP7_75t_R + PLACED ( 4374 1620 ) N ;
    - hold9 HB4xp67_ASAP7_75t_R + PLACED ( 4860 1620 ) N ;
    - hold10 HB4xp67_ASAP7_75t_R + PLACED ( 5238 1620 ) N ;
    - tap_2_1 TAPCELL_ASAP7_75t_R + PLACED ( 5616 1620 ) N ;
    - tap_3_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - r3_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
    - r3_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 1890 ) FS ;
    - r3_g0 AO22x1_ASAP7_75t_R + PLACED ( 3888 1890 ) FS ;
    - r3_g1 AO22x1_ASAP7_75t_R + PLACED ( 4374 1890 ) FS ;
    - hold13 HB4xp67_ASAP7_75t_R + PLACED ( 4860 1890 ) FS ;
    - hold14 HB4xp67_ASAP7_75t_R + PLACED ( 5238 1890 ) FS ;
    - tap_3_1 TAPCELL_ASAP7_75t_R + PLACED ( 5616 1890 ) FS ;
    - tap_4_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - r4_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2160 ) N ;
    - r4_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2160 ) N ;
    - r4_g0 AO22x1_ASAP7_75t_R + PLACED ( 3888 2160 ) N ;
    - r4_g1 AO22x1_ASAP7_75t_R + PLACED ( 4374 2160 ) N ;
    - hold17 HB4xp67_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - hold18 HB4xp67_ASAP7_75t_R + PLACED ( 5238 2160 ) N ;
    - tap_4_1 TAPCELL_ASAP7_75t_R + PLACED ( 5616 2160 ) N ;
    - tap_5_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - r5_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2430 ) FS ;
    - r5_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2430 ) FS ;
    - r5_g0 AO22x1_ASAP7_75t_R + PLACED ( 3888 2430 ) FS ;
    - r5_g1 AO22x1_ASAP7_75t_R + PLACED ( 4374 2430 ) FS ;
    - hold21 HB4xp67_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
    - hold22 HB4xp67_ASAP7_75t_R + PLACED ( 5238 2430 ) FS ;
    - tap_5_1 TAPCELL_ASAP7_75t_R + PLACED ( 5616 2430 ) FS ;
    - tap_6_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - r6_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2700 ) N ;
    - r6_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2700 ) N ;
    - r6_g0 AO22x1_ASAP7_75t_R + PLACED ( 3888 2700 ) N ;
    - r6_g1 AO22x1_ASAP7_75t_R + PLACED ( 4374 2700 ) N ;
    - hold25 HB4xp67_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - hold26 HB4xp67_ASAP7_75t_R + PLACED ( 5238 2700 ) N ;
    - tap_6_1 TAPCELL_ASAP7_75t_R + PLACED ( 5616 2700 ) N ;
    - tap_7_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - r7_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 2970 ) FS ;
    - r7_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 2970 ) FS ;
    - r7_g0 AO22x1_ASAP7_75t_R + PLACED ( 3888 2970 ) FS ;
    - r7_g1 AO22x1_ASAP7_75t_R + PLACED ( 4374 2970 ) FS ;
    - hold29 HB4xp67_ASAP7_75t_R + PLACED ( 4860 2970 ) FS ;
    - hold30 HB4xp67_ASAP7_75t_R + PLACED ( 5238 2970 ) FS ;
    - tap_7_1 TAPCELL_ASAP7_75t_R + PLACED ( 5616 2970 ) FS ;
    - tap_8_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - r8_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 3240 ) N ;
    - r8_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 3240 ) N ;
    - r8_g0 AO22x1_ASAP7_75t_R + PLACED ( 3888 3240 ) N ;
    - r8_g1 AO22x1_ASAP7_75t_R + PLACED ( 4374 3240 ) N ;
    - hold33 HB4xp67_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - hold34 HB4xp67_ASAP7_75t_R + PLACED ( 5238 3240 ) N ;
    - tap_8_1 TAPCELL_ASAP7_75t_R + PLACED ( 5616 3240 ) N ;
    - tap_9_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
    - r9_q0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 3510 ) FS ;
    - r9_q1 SDFHx1_ASAP7_75t_R + PLACED ( 2538 3510 ) FS ;
    - r9_g0 AO22x1_ASAP7_75t_R + PLACED ( 3888 3510 ) FS ;
    - r9_g1 AO22x1_ASAP7_75t_R + PLACED ( 4374 3510 ) FS ;
    - hold37 HB4xp67_ASAP7_75t_R + PLACED ( 4860 3510 ) FS ;
    - hold38 HB4xp67_ASAP7_75t_R + PLACED ( 5238 3510 ) FS ;
    - tap_9_1 TAPCELL_ASAP7_75t_R + PLACED ( 5616 3510 ) FS ;
END COMPONENTS
END DESIGN
