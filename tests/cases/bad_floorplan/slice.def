VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsd_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 51840 51840 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 FS DO 920 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 49410 N DO 920 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank fakeram_256x64 + FIXED ( 20034 4320 ) FS ;
    - u_flop DFFHQx4_ASAP7_75t_L + PLACED ( 19980 2160 ) FS ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 49410 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + FIXED ( 25000 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -96 ) ( 16 96 )
        + FIXED ( 30000 51744 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 31000 51744 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
