# Row floorplan that check_floorplan must reject: router 3 is mirrored (FS), router 6 sits 4.608 um east,
# which opens a 12 um channel west of it, and there are no halos, pins or supply grid.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noc_row ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1015632 124740 ) ;
COMPONENTS 8 ;
  - gen_router[0].u_router router + FIXED ( 30240 6480 ) N ;
  - gen_router[1].u_router router + FIXED ( 153792 6480 ) N ;
  - gen_router[2].u_router router + FIXED ( 277344 6480 ) N ;
  - gen_router[3].u_router router + FIXED ( 400896 6480 ) FS ;
  - gen_router[4].u_router router + FIXED ( 524448 6480 ) N ;
  - gen_router[5].u_router router + FIXED ( 648000 6480 ) N ;
  - gen_router[6].u_router router + FIXED ( 776160 6480 ) N ;
  - gen_router[7].u_router router + FIXED ( 895104 6480 ) N ;
END COMPONENTS
END DESIGN
