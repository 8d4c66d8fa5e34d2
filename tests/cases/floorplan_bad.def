VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 383184 99090 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 7016 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 2160 96660 N DO 7016 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- u_data.g_bank\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 22464 2160 ) N ;
- u_data.g_bank\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 61344 2160 ) N ;
- u_data.g_bank\[2\].u_ram.u_macro fakeram_256x128 + FIXED ( 78192 2160 ) FN ;
- u_data.g_bank\[3\].u_ram.u_macro fakeram_256x128 + FIXED ( 117072 2160 ) FS ;
- u_data.g_bank\[4\].u_ram.u_macro fakeram_256x128 + FIXED ( 364176 2160 ) N ;
- u_data.g_bank\[5\].u_ram.u_macro fakeram_256x128 + FIXED ( 325296 12000 ) FN ;
- u_data.g_bank\[6\].u_ram.u_macro fakeram_256x128 + FIXED ( 308448 2160 ) N ;
- u_data.g_bank\[7\].u_ram.u_macro fakeram_256x128 + FIXED ( 269568 2160 ) FN ;
- u_tag.g_way\[0\].u_ram.u_macro fakeram7_128x64 + FIXED ( 193104 2160 ) N ;
- u_tag.g_way\[1\].u_ram.u_macro fakeram7_128x64 + FIXED ( 193104 23760 ) N ;
- u_tag.g_way\[2\].u_ram.u_macro fakeram7_128x64 + FIXED ( 193104 45360 ) N ;
- u_tag.g_way\[3\].u_ram.u_macro fakeram7_128x64 + FIXED ( 193104 66960 ) N ;
- r_valid SDFHx1_ASAP7_75t_R + FIXED ( 40000 90990 ) N ;
- u_buf_in_halo BUFx2_ASAP7_75t_R + FIXED ( 40000 50220 ) N ;
END COMPONENTS
PINS 20 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 50000 ) N ;
- core_req_valid + NET core_req_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 150000 12 ) N ;
- l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 160000 12 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 200000 99078 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 10000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 11000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 12000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 13000 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 14000 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 15000 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 16000 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 17000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 21000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 22000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 23000 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 24000 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 25000 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 26000 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 27000 ) N ;
END PINS
NETS 20 ;
- clk ( PIN clk ) ( r_valid CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( r_valid SI ) ;
- scan_in[1] ( PIN scan_in[1] )  ;
- scan_in[2] ( PIN scan_in[2] )  ;
- scan_in[3] ( PIN scan_in[3] )  ;
- scan_in[4] ( PIN scan_in[4] )  ;
- scan_in[5] ( PIN scan_in[5] )  ;
- scan_in[6] ( PIN scan_in[6] )  ;
- scan_in[7] ( PIN scan_in[7] )  ;
- scan_out[0] ( PIN scan_out[0] )  ;
- scan_out[1] ( PIN scan_out[1] )  ;
- scan_out[2] ( PIN scan_out[2] )  ;
- scan_out[3] ( PIN scan_out[3] )  ;
- scan_out[4] ( PIN scan_out[4] )  ;
- scan_out[5] ( PIN scan_out[5] )  ;
- scan_out[6] ( PIN scan_out[6] )  ;
- scan_out[7] ( PIN scan_out[7] )  ;
- core_req_valid ( PIN core_req_valid ) ( u_buf_in_halo A ) ;
- l2_req_valid ( PIN l2_req_valid )  ;
- apb_psel ( PIN apb_psel )  ;
END NETS
END DESIGN
