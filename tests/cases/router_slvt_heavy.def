# Router cells that check_slvt must reject: 4 of 10 logic cells are SLVT (40%). The taps are physical cells and
# are not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
  - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
  - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
  - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 540 ) N ;
  - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 648 810 ) FS ;
  - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 1728 540 ) N ;
  - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 1728 810 ) FS ;
  - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 1998 540 ) N ;
  - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 1998 810 ) FS ;
  - gate_0 NAND2x1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
  - gate_1 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 810 ) FS ;
  - gate_2 NAND2x1_ASAP7_75t_L + PLACED ( 2484 540 ) N ;
  - gate_3 NAND2x1_ASAP7_75t_SL + PLACED ( 2484 810 ) FS ;
END COMPONENTS
END DESIGN
