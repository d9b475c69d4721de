# ==============================================================================
# slvt_over.def: five cells, two of them SLVT
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - lvt_0 INVx2_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - lvt_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - rvt_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - slvt_0 INVx2_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
    - slvt_1 NOR2xp33_ASAP7_75t_SL
      + PLACED ( 3240 0 ) N ;
END COMPONENTS
END DESIGN
