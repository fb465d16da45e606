# Partition for the placed-copy part of the M6 reservation check: no M6 wiring,
# so all 40 M6 tracks are free.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2560 ) ;
TRACKS X 60 DO 208 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 40 STEP 64 LAYER M6 ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
