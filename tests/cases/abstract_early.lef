# Hand-written test input: a partition abstract with two pins and full blockages, as flow/views.tcl writes them
# (early stage). Used by make ci-scripts to test flow/same_abstracts.py.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 8.64 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.296 0.2 4.32 ;
    END
  END clk
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.376 8.44 5.4 8.64 ;
    END
  END q
  OBS
    LAYER M1 ;
     RECT  0.668 0 10.4 8.2 ;
    LAYER M2 ;
     RECT  0.668 0 10.4 8.2 ;
  END
END part
END LIBRARY
