# Top floorplan whose third column sits 14.04 um from the second, over the 12 um channel limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 598968 298350 ) ;
COMPONENTS 8 ;
- u_slice_0 hsd_slice + FIXED ( 0 31320 ) N ;
- u_slice_1 hsd_slice + FIXED ( 152064 31320 ) N ;
- u_slice_2 hsd_slice + FIXED ( 306504 31320 ) N ;
- u_slice_3 hsd_slice + FIXED ( 458568 31320 ) N ;
- u_slice_4 hsd_slice + FIXED ( 0 170640 ) FS ;
- u_slice_5 hsd_slice + FIXED ( 152064 170640 ) FS ;
- u_slice_6 hsd_slice + FIXED ( 306504 170640 ) FS ;
- u_slice_7 hsd_slice + FIXED ( 458568 170640 ) FS ;
END COMPONENTS
END DESIGN
