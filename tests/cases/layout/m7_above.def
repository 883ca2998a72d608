VERSION 5.8 ;
DESIGN rsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS X 16 DO 157 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via6_7_stack + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 48 48 + ENCLOSURE 11 48 0 11 + ROWCOL 3 1 ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5000 ) ( 10000 5000 )
      NEW M7 0 + SHAPE STRIPE ( 80 5000 ) via6_7_stack
      ;
END SPECIALNETS
NETS 2 ;
    - good ( PIN a ) + ROUTED M7 ( 80 1000 ) ( 80 3000 ) VIA67 NEW M7 ( 144 1000 ) ( 144 2000 ) ;
    - n0 ( PIN b0 ) + ROUTED M8 ( 100 7000 ) ( 900 7000 ) ;
END NETS
END DESIGN
