# Bad input for the spare check: c02 has no nand2, c01 has its reset tied low and far_buf is 50 um away
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_incomplete ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 5000 ) ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - spare_c01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - spare_c01_inv_1 INVx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - spare_c01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - spare_c01_dffr_1 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - spare_c02_tielo TIELOx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - spare_c02_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 31000 1080 ) N ;
    - spare_c02_inv_1 INVx2_ASAP7_75t_R + PLACED ( 32000 1080 ) N ;
    - spare_c02_dffr_1 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 33000 1080 ) N ;
    - near_inv INVx1_ASAP7_75t_R + PLACED ( 10000 1350 ) FS ;
    - far_buf BUFx2_ASAP7_75t_R + PLACED ( 55000 1080 ) N ;
END COMPONENTS
NETS 5 ;
    - spare_c01_lo ( spare_c01_tielo L ) ( spare_c01_inv_1 A ) ( spare_c01_nand2_1 A ) ( spare_c01_nand2_1 B )
      ( spare_c01_dffr_1 D ) ( spare_c01_dffr_1 CLK ) ( spare_c01_dffr_1 RESETN ) + USE SIGNAL ;
    - spare_c01_hi ( spare_c01_tiehi H ) ( spare_c01_dffr_1 SETN ) + USE SIGNAL ;
    - spare_c02_lo ( spare_c02_tielo L ) ( spare_c02_inv_1 A ) ( spare_c02_dffr_1 D ) ( spare_c02_dffr_1 CLK ) + USE SIGNAL ;
    - spare_c02_hi ( spare_c02_tiehi H ) ( spare_c02_dffr_1 SETN ) ( spare_c02_dffr_1 RESETN ) + USE SIGNAL ;
    - link ( near_inv Y ) ( far_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
