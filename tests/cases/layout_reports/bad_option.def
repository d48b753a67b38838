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
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 4000 1080 )
      NEW M2 0 + SHAPE STRIPE ( 500 1080 ) VIA12 DO 1 BY 2 STEP 0 540
      + RECT M3 ( 100 100 ) ( 300 3900 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 4000 * )
      + ROUTED + SHAPE STRIPE + POLYGON M4 ( 0 0 ) ( 200 0 ) ( 200 200 ) ( 0 200 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_a A ) ( u_b A ) + USE CLOCK
      + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 0 2000 ) ( 1000 * ) ( * 1500 )
      NEW M3 TAPER ( 1000 1500 ) ( * 1200 ) VIA23
      NEW M2 ( 1000 1200 ) VIA12
      NEW M4 ( 1000 2000 ) ( 2000 * ) MASK 2 ( * 1500 ) VIA34
      NEW M3 ( 2000 1500 ) ( * 1200 ) VIA23
      NEW M2 ( 2000 1200 ) VIA12 ;
    - n1 ( u_a Y ) ( u_b B ) + USE SIGNAL
      + ROUTED M2 ( 1100 1134 ) ( 1900 * 5 )
      NEW M2 ( 1100 1134 ) RECT ( -9 -9 9 9 )
      NEW M1 ( 1100 1134 ) VIA12 N
      NEW M1 ( 1900 1134 ) MASK 1 VIA12 ;
    - n2 ( u_b Y ) ( u_spare A ) + USE SIGNAL
      + ROUTED M2 ( 2100 1188 ) ( 2600 * ) VIRTUAL ( 2700 1188 ) ( 2950 * )
      NEW M1 ( 2100 1188 ) VIA12
      NEW M1 ( 2950 1188 ) VIA12 ;
    - n3 ( u_spare B ) ( u_spare Y ) + USE SIGNAL + PROPERT note "spare input, tied" ;
END NETS
END DESIGN
