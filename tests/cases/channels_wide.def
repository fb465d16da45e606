# Bad input for the channel check: the north banks stand 14 um below the die edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 54000 ) ;
COMPONENTS 4 ;
    - u_bank0 lsq_bank + FIXED ( 2000 24000 ) N ;
    - u_bank1 lsq_bank + FIXED ( 59000 24000 ) N ;
    - u_bank2 lsq_bank + FIXED ( 2000 2000 ) FS ;
    - u_bank3 lsq_bank + FIXED ( 59000 2000 ) FS ;
END COMPONENTS
END DESIGN
