VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
- buffer_0 BUFx2_ASAP7_75t_R ;
- buffer_1 BUFx2_ASAP7_75t_L ;
- inverter_0 INVx1_ASAP7_75t_L ;
- inverter_1 INVx1_ASAP7_75t_R ;
- inverter_2 INVx1_ASAP7_75t_SL ;
- inverter_3 INVx1_ASAP7_75t_SL ;
- hold1 BUFx2_ASAP7_75t_R ;
- tap_0 TAPCELL_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
