VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_clock_ir_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2700 ) ;
COMPONENTS 8 ;
    - clkbuf_root BUFx12f_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - clkbuf_leaf BUFx4_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - pclkbuf BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 0 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 500 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 1500 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2000 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 2500 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 20000 1000 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
    - clk_trunk ( clkbuf_root Y ) ( clkbuf_leaf A ) ( clock_gate CLK ) + USE CLOCK ;
    - clk_leaf ( clkbuf_leaf Y ) ( r0 CLK ) + USE CLOCK ;
    - clk_gated ( clock_gate GCLK ) ( r1 CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( pclkbuf A ) + USE CLOCK ;
    - pclk_leaf ( pclkbuf Y ) ( r2 CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( clock_gate ENA ) ;
    - d ( PIN d ) ( data_buffer A ) ;
    - d_buffered ( data_buffer Y ) ( r0 D ) ( r1 D ) ( r2 D ) ;
    - stage ( r0 QN ) ;
    - q ( r1 QN ) ( PIN q ) ;
END NETS
END DESIGN
