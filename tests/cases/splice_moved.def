VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - a INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - b INVx1_ASAP7_75t_R + PLACED ( 5216 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 36 ( 1100 1200 ) ( 5100 * ) ;
END SPECIALNETS
NETS 3 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL ;
    - n2 ( b Y ) ( a A ) + USE SIGNAL
      + ROUTED M3 ( 5100 1300 ) ( * 2000 ) ;
    - n3 + USE SIGNAL ;
END NETS
END DESIGN
