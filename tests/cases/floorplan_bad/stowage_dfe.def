VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stowage_dfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 324000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2920 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 321570 FS DO 2920 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- rotated_ram fakeram_256x64 + PLACED ( 10000 50000 ) W ;
- blocked_ram fakeram_256x64 + PLACED ( 60000 50000 ) N ;
- facing_ram fakeram_256x64 + PLACED ( 42000 50000 ) FN ;
- keepout_buffer BUFx2_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
- loose_flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
END COMPONENTS
PINS 3 ;
- converter_valid + NET converter_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 200 12 ) + PLACED ( 0 100000 ) N ;
- baseband_valid + NET baseband_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 80000 0 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M9 ( -200 -200 ) ( 200 200 ) + PLACED ( 81000 324000 ) N ;
END PINS
NETS 3 ;
- converter_valid ( PIN converter_valid ) ;
- baseband_valid ( PIN baseband_valid ) ;
- clk_core ( PIN clk_core ) ( loose_flop CLK ) ;
END NETS
END DESIGN
