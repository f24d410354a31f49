VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2c_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 410778 205389 ) ;
COMPONENTS 4 ;
    - u_tile0 corr_tile + FIXED ( 92592 110820 ) N ;
    - u_tile1 corr_tile + FIXED ( 231648 110820 ) N ;
    - u_tile2 corr_tile + FIXED ( 92592 9180 ) FS ;
    - u_tile3 corr_tile + FIXED ( 231648 9180 ) FS ;
END COMPONENTS
END DESIGN
