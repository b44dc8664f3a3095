VERSION 5.8 ;
SITE core
  SIZE 0.054 BY 0.270 ;
END core
MACRO fakeram7_256x32
  SIZE 8.360 BY 42.000 ;
END fakeram7_256x32
MACRO SDFHx1_ASAP7_75t_L
  SIZE 1.350 BY 0.270 ;
END SDFHx1_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_L
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_L
END LIBRARY
