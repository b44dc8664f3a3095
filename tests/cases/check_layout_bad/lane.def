VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chert_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1620 ) N ;
- u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
- u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
- u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3888 1080 ) N ;
- u_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- u_flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1350 ) FS ;
- u_flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 3780 1350 ) FS ;
- u_flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1620 ) N ;
- u_flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 2538 1620 ) N ;
- u_flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
- u_flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1890 ) FS ;
- FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 5238 1080 ) N ;
- FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 5130 1350 ) FS ;
- DECAP_0 DECAPx1_ASAP7_75t_L + PLACED ( 3888 1620 ) N ;
END COMPONENTS
END DESIGN
