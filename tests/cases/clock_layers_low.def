# Bad input for the clock layer check: the trunk between two clock buffers runs on M2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_layers_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - clkbuf_0 BUFx12f_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - clkbuf_1 BUFx12f_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
    - state_reg SDFHx1_ASAP7_75t_R + PLACED ( 17000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1200 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED M5 ( 1200 0 ) ( * 1300 )
      NEW M4 ( 1200 1300 ) VIA45
      NEW M3 ( 1200 1300 ) VIA34
      NEW M2 ( 1200 1300 ) VIA23
      NEW M1 ( 1200 1300 ) VIA12 ;
    - clknet_0_clk ( clkbuf_0 Y ) ( clkbuf_1 A ) + USE CLOCK
      + ROUTED M2 ( 1500 1300 ) ( 15200 * )
      NEW M1 ( 1500 1300 ) VIA12
      NEW M1 ( 15200 1300 ) VIA12 ;
    - clknet_leaf_0_clk ( clkbuf_1 Y ) ( state_reg CLK ) + USE CLOCK
      + ROUTED M2 ( 15500 1300 ) ( 17100 * )
      NEW M1 ( 15500 1300 ) VIA12
      NEW M1 ( 17100 1300 ) VIA12 ;
END NETS
END DESIGN
