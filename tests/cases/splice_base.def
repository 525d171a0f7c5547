VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - a INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - b INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 5100 * ) ;
    - n2 ( b Y ) + USE SIGNAL ;
END NETS
END DESIGN
