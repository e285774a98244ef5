# Bad case for the ECO's LEF comparison: the ECO abstract, with backinv_done one M5 track to the east
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sf_bank
  FOREIGN sf_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 93.42 BY 74.4 ;
  PIN backinv_done
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.632 73.92 61.656 74.4 ;
    END
  END backinv_done
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.704 73.92 46.728 74.4 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT  0 0 93.42 74.4 ;
  END
END sf_bank

END LIBRARY
