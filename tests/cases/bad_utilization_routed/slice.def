VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsd_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27054 55620 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 FS DO 461 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1080 53190 N DO 461 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank fakeram_256x64 + FIXED ( 4320 4320 ) N ;
    - u_driver BUFx2_ASAP7_75t_L + PLACED ( 22140 2160 ) FS ;
    - u_load BUFx2_ASAP7_75t_L + PLACED ( 22140 53190 ) N ;
END COMPONENTS
NETS 1 ;
    - link ( u_driver Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M3 ( 22302 2295 ) ( * 53325 ) ;
END NETS
END DESIGN
