# ----------------------------------------------------------------------------
# floorplan_bad_tile.def : tile floorplan that breaks every rule
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1560000 536760 ) ;
COMPONENTS 4 ;
    - u_state.u_states.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 9600 410420 ) FS ;
    - u_delay.u_line.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 700000 392230 ) N ;
    - u_weight.e_reg sg13g2_dfrbpq_1 + PLACED ( 20160 30240 ) N ;
    - u_gain.o_reg sg13g2_sdfrbpq_1 + PLACED ( 40320 30240 ) N ;
END COMPONENTS
PINS 4 ;
    - elem_i[0] + NET elem_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1560000 100000 ) N ;
    - sum_i[0] + NET sum_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 100000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1560000 120000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1560000 140000 ) N ;
END PINS
NETS 2 ;
    - scan_in ( PIN scan_in ) ( u_gain.o_reg SCD ) ;
    - scan_out ( PIN scan_out ) ;
END NETS
END DESIGN
