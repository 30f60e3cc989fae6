# ============================================================================
# good.def : eight routed nets with round lengths
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
NETS 11 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 30000 * )
      NEW M1 ( 0 0 ) VIA12
      NEW M1 ( 30000 0 ) VIA12 ;
    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M3 ( 0 0 ) ( * 40000 )
      NEW M2 ( 0 0 ) VIA23
      NEW M2 ( 0 40000 ) VIA23
      NEW M1 ( 0 0 ) VIA12
      NEW M1 ( 0 40000 ) VIA12 ;
    - n3 ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 50000 * ) VIA23 ( * 20000 )
      NEW M2 ( 50000 20000 ) VIA23
      NEW M1 ( 0 0 ) VIA12
      NEW M1 ( 50000 20000 ) VIA12 ;
    - n4 ( u4 Y ) ( u5 A ) ( u6 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 60000 * )
      NEW M1 ( 0 0 ) VIA12
      NEW M1 ( 30000 0 ) VIA12
      NEW M1 ( 60000 0 ) VIA12 ;
    - n5 ( u5 Y ) ( u7 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 10000 * )
      NEW M3 ( 10000 0 ) ( * 30000 )
      NEW M2 ( 10000 30000 ) ( 20000 * )
      NEW M2 ( 10000 0 ) VIA23
      NEW M2 ( 10000 30000 ) VIA23
      NEW M1 ( 0 0 ) VIA12
      NEW M1 ( 20000 30000 ) VIA12 ;
    - n6 ( u6 Y ) ( u8 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 0 ) ( 100000 * 0 )
      NEW M1 ( 0 0 ) VIA12
      NEW M1 ( 100000 0 ) VIA12
      NEW M2 ( 100000 0 ) RECT ( -23 -9 0 9 ) ;
    - n7 ( u7 Y ) ( u9 A ) + USE SIGNAL
      + ROUTED M3 ( 0 0 ) ( * 80000 )
      NEW M2 ( 0 0 ) ( 5000 * )
      NEW M2 ( 0 80000 ) ( 5000 * )
      NEW M2 ( 0 0 ) VIA23
      NEW M2 ( 0 80000 ) VIA23
      NEW M1 ( 5000 0 ) VIA12
      NEW M1 ( 5000 80000 ) VIA12 ;
    - n8 ( u8 Y ) ( u10 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 10000 * ) VIA23 ( * 20000 ) VIA23 ( 20000 * ) VIA23 ( * 40000 ) VIA23 ( 30000 * )
      NEW M1 ( 0 0 ) VIA12
      NEW M1 ( 30000 40000 ) VIA12 ;
    - n9 ( u9 Y ) ( u10 B ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 5000 * )
      NEW M1 ( 0 0 ) VIA12
      NEW M1 ( 5000 0 ) VIA12 ;
    - clk ( PIN clk ) ( u1 CLK ) + USE CLOCK
      + ROUTED M3 ( 0 0 ) ( * 50000 )
      NEW M2 ( 0 0 ) VIA23
      NEW M1 ( 0 0 ) VIA12
      NEW M2 ( 0 50000 ) VIA23
      NEW M1 ( 0 50000 ) VIA12 ;
END NETS
END DESIGN
