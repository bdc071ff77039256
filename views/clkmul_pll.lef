VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clkmul_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN clkmul_pll 0 0 ;
  SIZE 250 BY 250 ;
  SYMMETRY X Y ;

  # SUPPLY
  PIN VSSPLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 20.00 238.00 32.00 250.00 ;
    END
  END VSSPLL
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 44.00 238.00 56.00 250.00 ;
    END
  END VDDPLL

  # SIGNALS
  # Pins are centred on Metal2 tracks (0.48 um pitch), with LOCK between the two clocks.
  PIN REF_CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 100.19 249.00 100.45 250.00 ;
    END
  END REF_CLK
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 150.11 249.00 150.37 250.00 ;
    END
  END LOCK
  PIN CLK_OUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 200.03 249.00 200.29 250.00 ;
    END
  END CLK_OUT

  # BLOCKAGES
  # Metal2 and TopMetal1 leave a window around each pin, so that the pins stay reachable from the north.
  OBS
    LAYER Metal1 ;
      RECT 0.00 0.00 250.00 250.00 ;
    LAYER Metal2 ;
      RECT 0.00 0.00 250.00 248.70 ;
      RECT 0.00 248.70 99.89 250.00 ;
      RECT 100.75 248.70 149.81 250.00 ;
      RECT 150.67 248.70 199.73 250.00 ;
      RECT 200.59 248.70 250.00 250.00 ;
    LAYER Metal3 ;
      RECT 0.00 0.00 250.00 250.00 ;
    LAYER Metal4 ;
      RECT 0.00 0.00 250.00 250.00 ;
    LAYER Metal5 ;
      RECT 0.00 0.00 250.00 250.00 ;
    LAYER TopMetal1 ;
      RECT 0.00 0.00 250.00 236.00 ;
      RECT 0.00 236.00 18.00 250.00 ;
      RECT 34.00 236.00 42.00 250.00 ;
      RECT 58.00 236.00 250.00 250.00 ;
  END
END clkmul_pll

END LIBRARY
