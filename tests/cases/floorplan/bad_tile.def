VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132678 89100 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2417 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_bin0 fakeram_256x64 + FIXED ( 114878 46020 ) FN ;
    - u_bin1 fakeram_256x64 + FIXED ( 109878 1080 ) N ;
    - u_ctx fakeram7_128x64 + FIXED ( 1080 66420 ) FN ;
    - u_halo_buffer BUFx2_ASAP7_75t_R + PLACED ( 108000 20250 ) N ;
    - u_plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 50004 50220 ) N ;
    - u_scan0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 50220 ) N ;
    - u_scan1 SDFHx1_ASAP7_75t_R + PLACED ( 62000 50220 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 64000 50220 ) N ;
    - spare_1_tielo TIELOx1_ASAP7_75t_R + PLACED ( 69000 50220 ) N ;
    - spare_1_flop SDFHx1_ASAP7_75t_R + PLACED ( 70000 50220 ) N ;
END COMPONENTS
PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 66348 42 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80004 42 ) N ;
    - evt_valid + NET evt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 100020 89058 ) N ;
    - rpl_frame + NET rpl_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9996 42 ) N ;
    - rpl_data[0] + NET rpl_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10188 42 ) N ;
    - rpl_data[1] + NET rpl_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10572 42 ) N ;
    - rpl_data[2] + NET rpl_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10380 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -65259 -144 ) ( 65259 144 )
        + FIXED ( 66339 85164 ) N ;
END PINS
NETS 8 ;
    - clk_core ( PIN clk_core ) ( u_scan0 CLK ) ( u_plain_flop CLK ) + USE SIGNAL ;
    - rpl_frame ( PIN rpl_frame ) ( u_scan1 CLK ) + USE SIGNAL ;
    - chain_link ( u_scan0 QN ) ( u_scan1 SI ) + USE SIGNAL ;
    - spare_link ( u_scan1 QN ) ( spare_0_flop SI ) + USE SIGNAL ;
    - spare_1_lo ( spare_1_tielo L ) ( spare_1_flop CLK ) ( spare_1_flop D ) ( spare_1_flop SE ) ( spare_1_flop SI ) + USE SIGNAL ;
    - rpl_data[0] ( PIN rpl_data[0] ) ( u_halo_buffer A ) + USE SIGNAL ;
    - evt_valid ( PIN evt_valid ) ( u_halo_buffer Y ) + USE SIGNAL
      + ROUTED M7 ( 100020 20000 ) ( * 89058 ) ;
    - cmd_valid ( PIN cmd_valid ) ( u_plain_flop D ) ( u_scan0 D ) ( u_scan1 D ) + USE SIGNAL ;
END NETS
END DESIGN
