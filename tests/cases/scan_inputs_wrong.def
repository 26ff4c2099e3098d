# -----------------------------------------------------------------------------
# scan_inputs_wrong.def : scan_in[0] reaches a D pin, scan_in[1] a flop whose
# SE is not scan_en; scan_in[2] is wired as the functional SDC requires
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rebuild_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;

ROW ROW_0 asap7sc7p5t 540 270 FS DO 180 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_flop_d SDFHx1_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
    - u_flop_se SDFHx1_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
    - u_flop_ok SDFHx1_ASAP7_75t_L + PLACED ( 4860 270 ) FS ;
    - u_se_buf BUFx2_ASAP7_75t_R + PLACED ( 6480 270 ) FS ;
END COMPONENTS

PINS 5 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_buf A ) + USE SIGNAL ;
    - to_d ( u_buf Y ) ( u_flop_d D ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_flop_se SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_flop_ok SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_se_buf A ) + USE SIGNAL ;
    - se_tree ( u_se_buf Y ) ( u_flop_d SE ) ( u_flop_ok SE ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_flop_se SE ) + USE SIGNAL ;
END NETS

END DESIGN
