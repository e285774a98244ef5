# A block view whose M1 rail and M4 obstruction cross its south edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO outline_bad_block
  FOREIGN outline_bad_block 0 0 ;
  CLASS BLOCK ;
  SIZE 4.32 BY 2.16 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.136 1.68 2.16 2.16 ;
    END
  END data_in
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M1 ;
        RECT  0 -0.009 4.32 0.009 ;
    END
  END VSS
  OBS
      LAYER M4 ;
        RECT  0 -0.023 4.32 1.5 ;
  END
END outline_bad_block

END LIBRARY
