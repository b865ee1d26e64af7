# ============================================================================
# m7_strap.def -- M7 strap inside the reserved tracks
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1280 2000 ) ;

TRACKS X 16 DO 20 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M7 ;

BLOCKAGES 1 ;
    - LAYER M7 RECT ( 384 0 ) ( 800 2000 ) ;
END BLOCKAGES

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 160 + SHAPE STRIPE ( 592 0 ) ( 592 2000 ) ;
END SPECIALNETS

NETS 13 ;
    - wire_0
      + ROUTED M6 ( 48 100 ) ( 16 100 ) VIA67
        NEW M7 ( 16 100 ) ( 16 1900 ) ;
    - wire_1
      + ROUTED M7 ( 80 100 ) ( 80 1900 ) ;
    - wire_2
      + ROUTED M7 ( 144 100 ) ( 144 1900 ) ;
    - wire_3
      + ROUTED M7 ( 208 100 ) ( 208 1900 ) ;
    - wire_4
      + ROUTED M7 ( 272 100 ) ( 272 1900 ) ;
    - wire_5
      + ROUTED M7 ( 336 100 ) ( 336 1900 ) ;
    - wire_6
      + ROUTED M7 ( 848 100 ) ( 848 1900 ) ;
    - wire_7
      + ROUTED M7 ( 912 100 ) ( 912 1900 ) ;
    - wire_8
      + ROUTED M7 ( 976 100 ) ( 976 1900 ) ;
    - wire_9
      + ROUTED M7 ( 1040 100 ) ( 1040 1900 ) ;
    - wire_10
      + ROUTED M7 ( 1104 100 ) ( 1104 1900 ) ;
    - wire_11
      + ROUTED M7 ( 1168 100 ) ( 1168 1900 ) ;
    - wire_12
      + ROUTED M7 ( 1232 100 ) ( 1232 1900 ) ;
END NETS

END DESIGN
