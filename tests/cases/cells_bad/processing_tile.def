VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN processing_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 250 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- slvt_inverter INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
- slvt_nand NAND2x1_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
- slvt_xnor XNOR2x2_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
- rvt_flop SDFHx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
END COMPONENTS
END DESIGN
