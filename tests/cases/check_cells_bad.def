VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - scan_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - scan_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - scan_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - scan_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 1296 270 ) FS ;
    - scan_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - scan_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
    - scan_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - scan_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 1296 810 ) FS ;
    - scan_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - scan_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - scan_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
    - scan_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - scan_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 1620 ) N ;
    - scan_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 1296 1620 ) N ;
    - scan_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 1890 ) FS ;
    - logic_0 INVx1_ASAP7_75t_SL + PLACED ( 0 2160 ) N ;
    - logic_1 INVx1_ASAP7_75t_SL + PLACED ( 162 2160 ) N ;
    - logic_2 INVx1_ASAP7_75t_SL + PLACED ( 324 2160 ) N ;
    - logic_3 INVx1_ASAP7_75t_SL + PLACED ( 486 2160 ) N ;
    - logic_4 INVx1_ASAP7_75t_SL + PLACED ( 648 2160 ) N ;
    - logic_5 INVx1_ASAP7_75t_SL + PLACED ( 0 2430 ) FS ;
    - logic_6 INVx1_ASAP7_75t_SL + PLACED ( 162 2430 ) FS ;
    - logic_7 INVx1_ASAP7_75t_SL + PLACED ( 324 2430 ) FS ;
    - logic_8 INVx1_ASAP7_75t_SL + PLACED ( 486 2430 ) FS ;
    - logic_9 INVx1_ASAP7_75t_SL + PLACED ( 648 2430 ) FS ;
    - tap_8 TAPCELL_ASAP7_75t_R + PLACED ( 810 2160 ) N ;
    - fill_8 FILLER_ASAP7_75t_R + PLACED ( 864 2160 ) N ;
    - tap_9 TAPCELL_ASAP7_75t_R + PLACED ( 810 2430 ) FS ;
    - fill_9 FILLER_ASAP7_75t_R + PLACED ( 864 2430 ) FS ;
END COMPONENTS
PINS 18 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 100 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 200 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 300 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 400 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 500 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 600 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 700 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 800 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 900 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 1000 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1100 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 1200 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1300 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 1400 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 1500 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 0 1600 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 3000 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 3200 ) N + LAYER M4 ( -24 -24 ) ( 24 24 ) ;
END PINS
NETS 25 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_0_0 SI ) ;
    - scan_0_0_q ( scan_0_0 QN ) ( scan_0_1 SI ) ;
    - scan_out[0] ( scan_0_1 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_1_0 SI ) ;
    - scan_1_0_q ( scan_1_0 QN ) ( scan_1_1 SI ) ;
    - scan_out[1] ( scan_1_1 QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( scan_2_0 SI ) ;
    - scan_2_0_q ( scan_2_0 QN ) ( scan_2_1 SI ) ;
    - scan_out[2] ( scan_2_1 QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( scan_3_0 SI ) ;
    - scan_3_0_q ( scan_3_0 QN ) ( scan_3_1 SI ) ;
    - scan_out[3] ( scan_3_1 QN ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_4_0 SI ) ;
    - scan_4_0_q ( scan_4_0 QN ) ( scan_4_1 SI ) ;
    - scan_out[4] ( scan_4_1 QN ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( scan_5_0 SI ) ;
    - scan_5_0_q ( scan_5_0 QN ) ( scan_5_1 SI ) ;
    - scan_out[5] ( scan_5_1 QN ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( scan_6_0 SI ) ;
    - scan_6_0_q ( scan_6_0 QN ) ( scan_6_1 SI ) ;
    - scan_out[6] ( scan_6_1 QN ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( scan_7_0 SI ) ;
    - scan_out[7] ( scan_7_0 QN ) ( PIN scan_out[7] ) ;
    - clk ( PIN clk ) ( scan_0_0 CLK ) ( scan_0_1 CLK ) ( scan_1_0 CLK ) ( scan_1_1 CLK ) ( scan_2_0 CLK ) ( scan_2_1 CLK ) ( scan_3_0 CLK ) ( scan_3_1 CLK ) ( scan_4_0 CLK ) ( scan_4_1 CLK ) ( scan_5_0 CLK ) ( scan_5_1 CLK ) ( scan_6_0 CLK ) ( scan_6_1 CLK ) ( scan_7_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_0_0 SE ) ( scan_0_1 SE ) ( scan_1_0 SE ) ( scan_1_1 SE ) ( scan_2_0 SE ) ( scan_2_1 SE ) ( scan_3_0 SE ) ( scan_3_1 SE ) ( scan_4_0 SE ) ( scan_4_1 SE ) ( scan_5_0 SE ) ( scan_5_1 SE ) ( scan_6_0 SE ) ( scan_6_1 SE ) ( scan_7_0 SE ) ;
END NETS
END DESIGN
