VERSION 5.8 ;
SITE asap7sc7p5t
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t
MACRO SDFHx1_ASAP7_75t_L
  SIZE 1.350 BY 0.270 ;
END SDFHx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  SIZE 0.108 BY 0.270 ;
END FILLER_ASAP7_75t_L
MACRO DECAPx1_ASAP7_75t_L
  SIZE 0.216 BY 0.270 ;
END DECAPx1_ASAP7_75t_L
END LIBRARY
