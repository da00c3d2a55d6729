VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN guwahati_sf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195696 160000 ) ;
COMPONENTS 1 ;
    - u_region.u_mirror0.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
