# ----------------------------------------------------------------------------
# abstract_bad_tile.lef : tile abstract with one east pin moved north
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS
MACRO dbf_tile
  FOREIGN dbf_tile 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1560 BY 536.76 ;
  PIN VDD
    USE POWER ;
    DIRECTION INOUT ;
    PORT
      LAYER TopMetal1 ;
        RECT  100 0 110 536.76 ;
    END
  END VDD
  PIN elem_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 177.24 0.6 177.44 ;
    END
  END elem_i[0]
  PIN elem_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 150.26 0.6 150.46 ;
    END
  END elem_q[0]
  PIN clk_tile
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1559.4 239.3 1560 239.5 ;
    END
  END clk_tile
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1559.4 240.14 1560 240.34 ;
    END
  END rst_n
  PIN sum_i[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1500.1 536.16 1500.3 536.76 ;
    END
  END sum_i[15]
  OBS
    LAYER Metal3 ;
      RECT  0 0 1560 536.76 ;
  END
END dbf_tile
END LIBRARY
