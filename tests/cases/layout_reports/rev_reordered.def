VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_spare NAND2xp33_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED + SHAPE STRIPE + POLYGON M4 ( 200 200 ) ( 0 200 ) ( 0 0 ) ( 200 0 )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 4000 810 ) ( 0 810 ) ;
    - VDD ( * VDD )
      + RECT M3 ( 300 3900 ) ( 100 100 )
      + ROUTED M2 0 + SHAPE STRIPE ( 500 1080 ) VIA12 DO 1 BY 2 STEP 0 540
      NEW M1 18 + SHAPE FOLLOWPIN ( 4000 1080 ) ( 0 * )
      + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - n3 ( u_spare B ) ( u_spare Y ) + PROPERTY note "spare input, tied" + USE SIGNAL ;
    - n2 ( u_spare A ) ( u_b Y ) + USE SIGNAL
      + ROUTED M1 ( 2950 1188 ) VIA12
      NEW M2 ( 2950 1188 ) ( 2700 * ) VIRTUAL ( 2600 1188 ) ( 2100 * )
      NEW M1 ( 2100 1188 ) VIA12 ;
    - clk ( u_b A ) ( PIN clk ) ( u_a A ) + USE CLOCK
      + ROUTED M2 ( 2000 1200 ) VIA12
      NEW M4 ( 2000 1500 ) VIA34
      NEW M4 ( 2000 1500 ) MASK 2 ( 2000 2000 ) ( 1000 * )
      NEW M3 ( 2000 1200 ) ( * 1500 )
      NEW M2 ( 2000 1200 ) VIA23
      NEW M3 TAPER ( 1000 1200 ) ( * 1500 )
      NEW M3 ( 1000 1200 ) VIA23
      NEW M4 ( 1000 1500 ) ( 1000 2000 )
      NEW M4 ( 1000 2000 ) ( 0 2000 )
      NEW M2 ( 1000 1200 ) VIA12
      + NONDEFAULTRULE CTS_NDR_0 ;
    - n1 ( u_b B ) ( u_a Y ) + USE SIGNAL
      + ROUTED M1 ( 1900 1134 ) MASK 1 VIA12
      NEW M2 ( 1900 1134 5 ) ( 1100 * )
      NEW M1 ( 1100 1134 ) VIA12 N
      NEW M2 ( 1100 1134 ) RECT ( 9 9 -9 -9 ) ;
END NETS
END DESIGN
