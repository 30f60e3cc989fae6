# ============================================================================
# unrouted.def : the nets of good.def before routing
# ============================================================================
VERSION 5.8 ;
DESIGN rc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
NETS 2 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL ;
END NETS
END DESIGN
