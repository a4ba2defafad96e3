VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
NETS 12 ;
    - short ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 9765 30897 ) ( 9120 * )
     ( 9117 * 0 ) ;
    - extended ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 9765 30897 ) ( 9120 * 0 ) ( 9117 * 0 ) ;
    - long ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 9765 30897 ) ( 9120 * ) ( 9100 * 0 ) ;
    - middle ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 9765 30897 ) ( 9120 * ) ( 9117 * 0 ) ( * 31000 ) ;
    - upper ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M4 ( 100 200 ) ( * 900 ) VIA34 ( 500 * ) ( 511 * 0 )
      NEW M2 ( 100 200 ) ( 300 * ) ( 305 * 0 ) ;
    - via_down ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M4 ( 100 200 ) ( 900 * ) VIA34 ( * 500 ) ( * 505 0 ) ;
    - leading ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M4 ( 82642 197580 0 ) ( 82650 * ) ( 94653 * ) VIA34 ( * 197484 ) ;
    - leading_via ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M4 ( 82642 197580 0 ) ( 82650 * ) VIA34 ( * 197484 ) ;
    - leading_two ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M4 ( 82642 197580 0 ) ( 82650 * ) ;
    - leading_long ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M4 ( 82600 197580 0 ) ( 82650 * ) ( 94653 * ) ;
    - one_step ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 187530 137277 ) ( 187533 * 0 ) ;
    - one_step_new ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M3 ( 187353 136737 ) ( * 137277 )
      NEW M2 ( 187353 137277 ) ( 187530 * 0 )
      NEW M2 ( 187530 137277 ) ( 187533 * 0 )
      NEW M2 ( 187353 137277 ) VIA23 ;
END NETS
END DESIGN
