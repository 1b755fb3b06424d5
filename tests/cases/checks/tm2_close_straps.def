VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
VIAS 1 ;
    - via6_7_10000_10000_4_4_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 710 500 500 710  + ROWCOL 4 4  ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -15000 -5000 ) ( 15000 5000 )
        + FIXED ( 200000 390000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 100000 ) ( 390000 100000 )
      NEW TopMetal2 10000 + SHAPE RING ( 10000 200000 ) ( 390000 200000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 10000 390000 ) ( 390000 390000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 390000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 100000 ) via6_7_10000_10000_4_4_1960_1960 ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 10000 114000 ) ( 390000 114000 )
      NEW TopMetal2 10000 + SHAPE RING ( 10000 215000 ) ( 390000 215000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 100000 300000 ) ( 160000 300000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 10000 307000 ) ( 390000 307000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 200000 330000 ) ( 250000 330000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 10000 337000 ) ( 390000 337000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
