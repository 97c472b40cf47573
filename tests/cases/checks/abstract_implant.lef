# Small abstract, implant changed only, for the compare_abstracts.py failure case (project-written).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO small_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN small_tile 0 0 ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 1 9.9 1.024 10 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5 9.9 5.024 10 ;
    END
  END y
  OBS
    LAYER SLVTN ;
     RECT 0 0 10 9.8 ;
    LAYER M1 ;
     RECT 0 0 10 9.8 ;
    LAYER M4 ;
     RECT 0 0 10 9.8 ;
  END
END small_tile
END LIBRARY
