VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;

COMPONENTS 14 ;
- flop_0 DFFHQNx1_ASAP7_75t_R ;
- flop_1 DFFHQNx1_ASAP7_75t_R ;
- flop_2 DFFHQNx1_ASAP7_75t_R ;
- flop_3 DFFHQNx1_ASAP7_75t_R ;
- flop_4 DFFHQNx1_ASAP7_75t_R ;
- flop_5 DFFHQNx1_ASAP7_75t_R ;
- flop_6 DFFHQNx1_ASAP7_75t_R ;
- flop_7 DFFHQNx1_ASAP7_75t_R ;
- flop_8 DFFHQNx1_ASAP7_75t_R ;
- flop_9 DFFHQNx1_ASAP7_75t_R ;
- tap_0 TAPCELL_ASAP7_75t_R ;
- fill_0 FILLER_ASAP7_75t_R ;
- fill_1 FILLER_ASAP7_75t_R ;
- decap_0 DECAPx2_ASAP7_75t_R ;
END COMPONENTS

END DESIGN
