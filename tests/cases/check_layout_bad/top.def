VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chert_rf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 63200 8240 ) ;
COMPONENTS 4 ;
- u_lane0 chert_lane + FIXED ( 0 0 ) N ;
- u_lane1 chert_lane + FIXED ( 14040 0 ) N ;
- u_lane2 chert_lane + FIXED ( 41600 0 ) N ;
- u_lane3 chert_lane + FIXED ( 55640 2000 ) N ;
END COMPONENTS
END DESIGN
