VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN notch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
    - notch_a ( PIN notch_a )
      + ROUTED TopMetal2 ( 2000 6000 ) ( 9000 * )
      NEW TopMetal1 ( 9000 6000 ) ( * 8000 )
      NEW TopMetal1 ( 9000 6000 ) TopVia2EWNS
      NEW TopMetal1 ( 9000 8000 ) TopVia2EWNS
      NEW TopMetal2 ( 9000 8000 ) ( 16000 * ) + USE SIGNAL ;
    - clear_b ( PIN clear_b )
      + ROUTED TopMetal2 ( 2000 14000 ) ( 9000 * )
      NEW TopMetal1 ( 9000 14000 ) ( * 18000 )
      NEW TopMetal1 ( 9000 14000 ) TopVia2EWNS
      NEW TopMetal1 ( 9000 18000 ) TopVia2EWNS
      NEW TopMetal2 ( 9000 18000 ) ( 16000 * ) + USE SIGNAL ;
END NETS
END DESIGN
