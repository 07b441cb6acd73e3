# fail_stop[0] moved to the south edge, one obstruction over the notch, one on TopMetal2
  PIN fail_stop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 500.000 0.000 500.200 0.800 ;
    END
  END fail_stop[0]
  OBS
    LAYER Metal4 ;
      RECT 1200.000 1200.000 1300.000 1300.000 ;
    LAYER TopMetal2 ;
      RECT 10.000 10.000 900.000 900.000 ;
  END
