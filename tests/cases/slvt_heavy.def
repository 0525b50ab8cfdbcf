# ============================================================================
# slvt_heavy.def : four cells, one SLVT and one TAPCELL
# ============================================================================
VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - inverter_2 INVx2_ASAP7_75t_SL
      + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
