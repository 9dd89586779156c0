VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zephyr_sgm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100440 ) ( 96336 100440 ) ( 96336 55080 ) ( 160704 55080 ) ( 160704 0 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2896 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 60480 N DO 2896 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_lane_array.g_pair\[0\].u_deskew_port.u_sram.u_macro fakeram7_64x256 + FIXED ( 52272 2160 ) FN ;
    - u_lane_array.g_pair\[1\].u_deskew_port.u_sram.u_macro fakeram7_64x256 + FIXED ( 52272 48960 ) N ;
    - u_dist_store.g_bank\[0\].g_half\[0\].u_sram.u_macro fakeram7_64x256 + FIXED ( 100224 4320 ) N ;
    - u_dist_store.g_bank\[0\].g_half\[1\].u_sram.u_macro fakeram7_64x256 + FIXED ( 125064 4320 ) N ;
    - u_regfile.stray_q SDFHx1_ASAP7_75t_R + PLACED ( 120000 80000 ) N ;
END COMPONENTS
PINS 3 ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 160686 30000 ) N ;
    - client_valid + NET client_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 18 )
        + PLACED ( 130000 55098 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -20 -20 ) ( 20 20 )
        + PLACED ( 20000 20 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_regfile.stray_q CLK )
      + ROUTED M8 ( 20000 20 ) ( 20000 80000 ) ;
END NETS
END DESIGN
