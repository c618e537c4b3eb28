# Router core that check_utilization must reject: four rows of 100 sites (5.832 um2) holding 2.828 um2 of cells
# and taps, 48.5%. The DECAPx10 in row 0 is fill and must not be counted (it would add 5.5 points).
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN router ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
  - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
  - flop_0a DFFHQNx1_ASAP7_75t_L + PLACED ( 648 540 ) N ;
  - flop_0b DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 540 ) N ;
  - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 2808 540 ) N ;
  - decap_0 DECAPx10_ASAP7_75t_L + PLACED ( 3078 540 ) N ;
  - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
  - flop_1a DFFHQNx1_ASAP7_75t_L + PLACED ( 648 810 ) FS ;
  - flop_1b DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 810 ) FS ;
  - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 2808 810 ) FS ;
  - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
  - flop_2a DFFHQNx1_ASAP7_75t_L + PLACED ( 648 1080 ) N ;
  - flop_2b DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
  - buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
  - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 540 1350 ) FS ;
  - flop_3a DFFHQNx1_ASAP7_75t_L + PLACED ( 648 1350 ) FS ;
  - flop_3b DFFHQNx1_ASAP7_75t_L + PLACED ( 1728 1350 ) FS ;
  - buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 2808 1350 ) FS ;
  - gate_3 NAND2x1_ASAP7_75t_L + PLACED ( 3078 1350 ) FS ;
END COMPONENTS
END DESIGN
