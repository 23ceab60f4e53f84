VERSION 5.8 ;
DESIGN trim_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 1 ;
    - n1 ( ua X ) ( ub A ) ( uc A ) ( ud A ) + USE SIGNAL
      + ROUTED li1 ( 1000 1000 ) L1M1_PR
      NEW met1 ( 1000 1000 ) ( 3000 * )
      NEW met1 ( 3000 1000 ) ( 5000 * )
      NEW li1 ( 5000 1000 ) L1M1_PR
      NEW met1 ( 3000 1000 ) M1M2_PR
      NEW met2 ( 3000 1000 ) ( * 4000 )
      NEW met1 ( 3000 4000 ) M1M2_PR
      NEW li1 ( 3000 4000 ) L1M1_PR
      NEW met1 ( 3000 4000 ) RECT ( -100 -70 100 70 ) ;
END NETS
END DESIGN
