VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_skew_macro_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 6 ;
    - clkbuf_a BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - clkbuf_m BUFx2_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 2160 ) N ;
    - ram0 fakeram7_128x64 + PLACED ( 20000 5400 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 3000 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 7000 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 4000 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_a A ) ( clkbuf_m A ) + USE CLOCK ;
    - clk_leaf_a ( clkbuf_a Y ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) + USE CLOCK ;
    - clk_leaf_m ( clkbuf_m Y ) ( ram0 clk ) + USE CLOCK ;
    - d ( PIN d ) ( r0 D ) ;
    - stage_0 ( r0 QN ) ( r2 D ) ;
    - stage_1 ( r2 QN ) ( r1 D ) ;
    - q ( r1 QN ) ( PIN q ) ;
END NETS
END DESIGN
