VERSION 5.8 ;
# dac_clk stands on the west edge and chain 0 holds four flops, both on purpose
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dac_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;

ROW ROW_0 asap7sc7p5t 1296 540 N DO 152 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1296 810 FS DO 152 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1296 1080 N DO 152 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1296 1350 FS DO 152 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1296 1620 N DO 152 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1296 1890 FS DO 152 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1296 2160 N DO 152 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1296 2430 FS DO 152 BY 1 STEP 54 0 ;

COMPONENTS 28 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1296 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1296 810 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1296 1080 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1296 1350 ) FS ;
    - tap_4 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1296 1620 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1296 1890 ) FS ;
    - tap_6 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1296 2160 ) N ;
    - tap_7 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1296 2430 ) FS ;
    - row_store_0 SDFHx1_ASAP7_75t_L + PLACED ( 2376 540 ) N ;
    - row_store_1 SDFHx1_ASAP7_75t_L + PLACED ( 3888 540 ) N ;
    - row_store_2 SDFHx1_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - row_store_3 SDFHx1_ASAP7_75t_L + PLACED ( 6912 540 ) N ;
    - sum_1 SDFHx1_ASAP7_75t_L + PLACED ( 2376 810 ) FS ;
    - sum_2 SDFHx1_ASAP7_75t_L + PLACED ( 3888 810 ) FS ;
    - sum_3 SDFHx1_ASAP7_75t_L + PLACED ( 5400 810 ) FS ;
    - sum_4 SDFHx1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - sum_5 SDFHx1_ASAP7_75t_L + PLACED ( 3888 1080 ) N ;
    - sum_6 SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - word_7 SDFHx1_ASAP7_75t_L + PLACED ( 6912 1350 ) FS ;
    - u_word_clock_mux AO22x2_ASAP7_75t_L + PLACED ( 8424 1350 ) FS ;
    - scan_end_0 BUFx2_ASAP7_75t_L + PLACED ( 2376 1620 ) N ;
    - scan_end_1 BUFx2_ASAP7_75t_L + PLACED ( 3888 1620 ) N ;
    - scan_end_2 BUFx2_ASAP7_75t_L + PLACED ( 5400 1620 ) N ;
    - scan_end_3 BUFx2_ASAP7_75t_L + PLACED ( 6912 1620 ) N ;
    - scan_end_4 BUFx2_ASAP7_75t_L + PLACED ( 2376 1890 ) FS ;
    - scan_end_5 BUFx2_ASAP7_75t_L + PLACED ( 3888 1890 ) FS ;
    - scan_end_6 BUFx2_ASAP7_75t_L + PLACED ( 5400 1890 ) FS ;
    - scan_end_7 BUFx2_ASAP7_75t_L + PLACED ( 6912 1890 ) FS ;
END COMPONENTS

PINS 23 ;
    - clk_tx + NET clk_tx + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 300 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 420 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 540 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 660 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 780 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 900 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 1020 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 1140 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 1260 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 1380 ) N ;
    - dac_clk + NET dac_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 1620 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 1860 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 1980 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 2100 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 2220 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 2340 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 2460 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 2580 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 2700 ) N ;
    - dac_data[0] + NET dac_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 10758 660 ) N ;
    - dac_data[1] + NET dac_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 10758 1140 ) N ;
    - dac_data[2] + NET dac_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 10758 2100 ) N ;
    - dac_data[3] + NET dac_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 10758 2580 ) N ;
END PINS

NETS 35 ;
    - clk_tx ( PIN clk_tx ) ( row_store_0 CLK ) ( row_store_1 CLK ) ( row_store_2 CLK ) ( row_store_3 CLK )
      ( sum_1 CLK ) ( sum_2 CLK ) ( sum_3 CLK ) ( sum_4 CLK ) ( sum_5 CLK ) ( sum_6 CLK ) ( u_word_clock_mux A1 ) + USE SIGNAL ;
    - word_clock ( u_word_clock_mux Y ) ( word_7 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( row_store_0 SE ) ( row_store_1 SE ) ( row_store_2 SE ) ( row_store_3 SE )
      ( sum_1 SE ) ( sum_2 SE ) ( sum_3 SE ) ( sum_4 SE ) ( sum_5 SE ) ( sum_6 SE ) ( word_7 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( row_store_0 SI ) + USE SIGNAL ;
    - row_store_0_qn ( row_store_0 QN ) ( row_store_1 SI ) + USE SIGNAL ;
    - row_store_1_qn ( row_store_1 QN ) ( row_store_2 SI ) + USE SIGNAL ;
    - row_store_2_qn ( row_store_2 QN ) ( row_store_3 SI ) + USE SIGNAL ;
    - row_store_3_qn ( row_store_3 QN ) ( scan_end_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_end_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( sum_1 SI ) + USE SIGNAL ;
    - sum_1_qn ( sum_1 QN ) ( scan_end_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_end_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( sum_2 SI ) + USE SIGNAL ;
    - sum_2_qn ( sum_2 QN ) ( scan_end_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_end_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( sum_3 SI ) + USE SIGNAL ;
    - sum_3_qn ( sum_3 QN ) ( scan_end_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_end_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( sum_4 SI ) + USE SIGNAL ;
    - sum_4_qn ( sum_4 QN ) ( scan_end_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_end_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( sum_5 SI ) + USE SIGNAL ;
    - sum_5_qn ( sum_5 QN ) ( scan_end_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_end_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( sum_6 SI ) + USE SIGNAL ;
    - sum_6_qn ( sum_6 QN ) ( scan_end_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_end_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( word_7 SI ) + USE SIGNAL ;
    - word_7_qn ( word_7 QN ) ( scan_end_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_end_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - dac_data[0] ( PIN dac_data[0] ) + USE SIGNAL ;
    - dac_data[1] ( PIN dac_data[1] ) + USE SIGNAL ;
    - dac_data[2] ( PIN dac_data[2] ) + USE SIGNAL ;
    - dac_data[3] ( PIN dac_data[3] ) + USE SIGNAL ;
    - dac_clk ( PIN dac_clk ) + USE SIGNAL ;
END NETS

END DESIGN
