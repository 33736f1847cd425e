VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bharani
  FOREIGN bharani 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 140 ;
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10 139.5 10.2 140 ;
    END
  END ahb_hsel
  PIN clk_fab
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20 139.5 20.2 140 ;
    END
  END clk_fab
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT  30 139.5 30.2 140 ;
    END
  END irq
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  40 130 50 140 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  100 130 110 140 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  160 130 170 140 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  50 0 60 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  150 0 160 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  55 130 65 140 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  115 130 125 140 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  175 130 185 140 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  65 0 75 10 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  165 0 175 10 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 200 140 ;
  END
END bharani

END LIBRARY
