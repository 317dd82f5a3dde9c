VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsd_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100224 99360 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 FS DO 1816 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 96930 N DO 1816 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_bank fakeram_256x64 + FIXED ( 20034 19440 ) N ;
END COMPONENTS
END DESIGN
