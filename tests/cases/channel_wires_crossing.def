VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kenton_hre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 564084 298080 ) ;
COMPONENTS 2 ;
    - u_port0 hre_port + FIXED ( 5040 151680 ) N ;
    - u_port2 hre_port + FIXED ( 140304 151680 ) N ;
END COMPONENTS
NETS 2 ;
    - strip_wire ( PIN strip_in ) ( PIN strip_out )
      + ROUTED M4 ( 10000 290000 ) ( 200000 * ) ;
    - climb_wire ( PIN climb_in ) ( PIN climb_out )
      + ROUTED M4 ( 100000 290000 ) ( 139284 * ) V3_0
      NEW M5 ( 139284 290000 ) ( * 145000 ) ;
END NETS
END DESIGN
