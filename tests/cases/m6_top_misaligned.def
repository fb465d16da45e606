# Bad input for the placed-copy part of the M6 reservation check: u_bank0 stands
# on the top's M6 grid, while the mirrored u_bank1 is 8 nm off it, so none of
# its tracks meets a top track.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 12800 ) ;
TRACKS X 60 DO 250 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 200 STEP 64 LAYER M6 ;
COMPONENTS 2 ;
    - u_bank0 lsq_bank + FIXED ( 1000 6400 ) N ;
    - u_bank1 lsq_bank + FIXED ( 1000 1000 ) FS ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
