VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN liu_lane_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100872 150120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1828 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 148770 FS DO 1828 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- g_lane\[0\].u_rx/u_align_fifo/u_payload/u_macro fakeregfile_64x64 + FIXED ( 1080 1104 ) FN ;
- g_lane\[0\].u_tx/u_delay/u_payload/u_macro fakeregfile_128x64 + FIXED ( 1080 115440 ) FN ;
- g_lane\[1\].u_rx/u_align_fifo/u_payload/u_macro fakeregfile_64x64 + FIXED ( 50436 1104 ) FN ;
- g_lane\[1\].u_tx/u_delay/u_payload/u_macro fakeregfile_128x64 + FIXED ( 50436 115440 ) FN ;
END COMPONENTS
PINS 5 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 0 ) ( 192 24 ) + PLACED ( 100680 74784 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 0 ) ( 192 24 ) + PLACED ( 100680 75360 ) N ;
- row_out_valid + NET row_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 0 ) ( 192 24 ) + PLACED ( 100680 73872 ) N ;
- rx_a_data[0] + NET rx_a_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( 0 0 ) ( 24 192 ) + PLACED ( 11712 0 ) N ;
- tx_b_valid + NET tx_b_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( 0 0 ) ( 24 192 ) + PLACED ( 98496 149928 ) N ;
END PINS
NETS 5 ;
- clk_core ( PIN clk_core ) ;
- rst_n ( PIN rst_n ) ;
- row_out_valid ( PIN row_out_valid ) ;
- rx_a_data[0] ( PIN rx_a_data[0] ) ;
- tx_b_valid ( PIN tx_b_valid ) ;
END NETS
END DESIGN
