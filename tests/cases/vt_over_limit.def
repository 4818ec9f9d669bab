VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;

COMPONENTS 12 ;
- slvt_inverter_0 INVx1_ASAP7_75t_SL ;
- slvt_inverter_1 INVx1_ASAP7_75t_SL ;
- slvt_nand_0 NAND2x1_ASAP7_75t_SL ;
- slvt_nand_1 NAND2x1_ASAP7_75t_SL ;
- lvt_inverter_0 INVx1_ASAP7_75t_L ;
- lvt_nand_0 NAND2x1_ASAP7_75t_L ;
- lvt_flop_0 DFFHQNx1_ASAP7_75t_L ;
- rvt_inverter_0 INVx1_ASAP7_75t_R ;
- rvt_tie_0 TIELOx1_ASAP7_75t_R ;
- tap_0 TAPCELL_ASAP7_75t_R ;
- fill_0 FILLER_ASAP7_75t_SL ;
- decap_0 DECAPx2_ASAP7_75t_SL ;
END COMPONENTS

END DESIGN
