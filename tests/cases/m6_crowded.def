# Bad input for the M6 reservation check: the partition's own wires take three M6
# tracks in every four, so only a quarter stay free for the top.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m6_crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2560 ) ;
TRACKS X 60 DO 208 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 40 STEP 64 LAYER M6 ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - crowded + USE SIGNAL
      + ROUTED M6 ( 500 16 ) ( 9500 * )
      NEW M6 ( 500 80 ) ( 9500 * )
      NEW M6 ( 500 144 ) ( 9500 * )
      NEW M6 ( 500 272 ) ( 9500 * )
      NEW M6 ( 500 336 ) ( 9500 * )
      NEW M6 ( 500 400 ) ( 9500 * )
      NEW M6 ( 500 528 ) ( 9500 * )
      NEW M6 ( 500 592 ) ( 9500 * )
      NEW M6 ( 500 656 ) ( 9500 * )
      NEW M6 ( 500 784 ) ( 9500 * )
      NEW M6 ( 500 848 ) ( 9500 * )
      NEW M6 ( 500 912 ) ( 9500 * )
      NEW M6 ( 500 1040 ) ( 9500 * )
      NEW M6 ( 500 1104 ) ( 9500 * )
      NEW M6 ( 500 1168 ) ( 9500 * )
      NEW M6 ( 500 1296 ) ( 9500 * )
      NEW M6 ( 500 1360 ) ( 9500 * )
      NEW M6 ( 500 1424 ) ( 9500 * )
      NEW M6 ( 500 1552 ) ( 9500 * )
      NEW M6 ( 500 1616 ) ( 9500 * )
      NEW M6 ( 500 1680 ) ( 9500 * )
      NEW M6 ( 500 1808 ) ( 9500 * )
      NEW M6 ( 500 1872 ) ( 9500 * )
      NEW M6 ( 500 1936 ) ( 9500 * )
      NEW M6 ( 500 2064 ) ( 9500 * )
      NEW M6 ( 500 2128 ) ( 9500 * )
      NEW M6 ( 500 2192 ) ( 9500 * )
      NEW M6 ( 500 2320 ) ( 9500 * )
      NEW M6 ( 500 2384 ) ( 9500 * )
      NEW M6 ( 500 2448 ) ( 9500 * ) ;
END NETS
END DESIGN
