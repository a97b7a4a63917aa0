VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cwl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 540000 180900 ) ;

COMPONENTS 8 ;
    - u_gather cwl_gather + FIXED ( 5022 2160 ) N ;
    - u_lane0 cwl_lane + FIXED ( 185942 96424 ) FS ;
    - u_lane1 cwl_lane + FIXED ( 185942 3512 ) N ;
    - u_lane2 cwl_lane + FIXED ( 271922 96424 ) W ;
    - u_lane3 cwl_lane + FIXED ( 271922 3512 ) N ;
    - u_spare0 INVx1_ASAP7_75t_SL + PLACED ( 180000 170000 ) N ;
    - u_spare1 INVx1_ASAP7_75t_SL + PLACED ( 180000 170270 ) FS ;
    - u_spare2 INVx1_ASAP7_75t_R + PLACED ( 180000 170540 ) N ;
END COMPONENTS

PINS 22 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 172000 180900 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 173000 180900 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 174000 180900 ) N ;
    - query_valid + NET query_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 60000 180900 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + FIXED ( 0 92172 ) N ;
    - window_valid + NET window_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -240 -12 ) ( 0 12 )
        + FIXED ( 540000 90000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 168000 180900 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 168480 180900 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 168960 180900 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 169440 180900 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 169920 180900 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 170400 180900 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 170880 180900 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 171360 180900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 176000 180900 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 176480 180900 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 176960 180900 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 177440 180900 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 177920 180900 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 178400 180900 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 178880 180900 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + FIXED ( 179360 180900 ) N ;
END PINS

NETS 27 ;
    - clk ( PIN clk ) ( u_gather clk ) ( u_lane0 clk ) ( u_lane1 clk ) ( u_lane2 clk ) ( u_lane3 clk ) ;
    - query_valid ( PIN query_valid ) ( u_gather query_valid ) ;
    - fill_valid ( PIN fill_valid ) ( u_gather fill_valid ) ;
    - ret0_valid ( u_gather ret0_valid ) ( u_lane0 ret_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_gather scan_in[0] ) ;
    - gather_scan_out_0 ( u_gather scan_out[0] ) ( u_lane0 scan_in[0] ) ;
    - lane0_scan_out_0 ( u_lane0 scan_out[0] ) ( u_lane1 scan_in[0] ) ;
    - lane1_scan_out_0 ( u_lane1 scan_out[0] ) ( u_lane2 scan_in[0] ) ;
    - lane2_scan_out_0 ( u_lane2 scan_out[0] ) ( u_lane3 scan_in[0] ) ;
    - scan_out[0] ( u_lane3 scan_out[0] ) ( PIN scan_out[0] ) ;
    - rst_n ( PIN rst_n ) ;
    - scan_en ( PIN scan_en ) ;
    - window_valid ( PIN window_valid ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ;
    - scan_out[4] ( PIN scan_out[4] ) ;
    - scan_out[5] ( PIN scan_out[5] ) ;
    - scan_out[6] ( PIN scan_out[6] ) ;
    - scan_out[7] ( PIN scan_out[7] ) ;
END NETS

END DESIGN
