VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chert_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 60000 ) ;
ROW row_0 core 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW row_1 core 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW row_2 core 1080 10800 N DO 700 BY 1 STEP 54 0 ;
ROW row_3 core 1080 58050 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_bank0_comp0/u_macro fakeram7_256x32 + FIXED ( 1080 10800 ) W ;
- u_bank1_comp0/u_macro fakeram7_256x32 + PLACED ( 20000 10800 ) N ;
- u_flop_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
- u_flop_b SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
- u_flop_c SDFHx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
- u_flop_d SDFHx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 )
  + PLACED ( 20000 0 ) N ;
- opnd_data[0] + NET opnd_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -12 0 ) ( 12 84 )
  + PLACED ( 5000 60000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 84 )
  + PLACED ( 21000 60000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 288 + SHAPE STRIPE ( 0 5000 ) ( 40000 5000 ) ;
END SPECIALNETS
NETS 3 ;
- chain_ab ( u_flop_a QN ) ( u_flop_b SI ) + USE SIGNAL ;
- chain_bc ( u_flop_b QN ) ( u_flop_d SI ) + USE SIGNAL ;
- scan_enable ( u_flop_a SE ) ( u_flop_b SE ) ( u_flop_c SE ) ( u_flop_d SE ) + USE SIGNAL ;
END NETS
END DESIGN
