# Row that check_channels must reject: router 5 sits 1.108 um east of its pitch, which opens an 8.506 um channel
# between routers 4 and 5. The other six channels are 7.398 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN noc_row ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1035316 125550 ) ;
COMPONENTS 8 ;
  - gen_router[0].u_router router + FIXED ( 41904 6480 ) N ;
  - gen_router[1].u_router router + FIXED ( 166320 6480 ) N ;
  - gen_router[2].u_router router + FIXED ( 290736 6480 ) N ;
  - gen_router[3].u_router router + FIXED ( 415152 6480 ) N ;
  - gen_router[4].u_router router + FIXED ( 539568 6480 ) N ;
  - gen_router[5].u_router router + FIXED ( 665092 6480 ) N ;
  - gen_router[6].u_router router + FIXED ( 789508 6480 ) N ;
  - gen_router[7].u_router router + FIXED ( 913924 6480 ) N ;
END COMPONENTS
END DESIGN
