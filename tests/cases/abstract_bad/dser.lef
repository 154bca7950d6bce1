# ------------------------------------------------------------------------------
# dser.lef  Abstract with the notch blocked and a port lost
# ------------------------------------------------------------------------------
# The M1 obstruction is the whole box, done_valid lies in the notch above
# x 6, y 4, and in_data[1] has no pin.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dser
  FOREIGN dser 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 0 2.024 0.24 ;
    END
  END clk
  PIN done_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8 4 8.024 4.24 ;
    END
  END done_valid
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5 0.24 5.024 ;
    END
  END in_data[0]
  OBS
    LAYER M1 ;
     RECT  0 0 10 8 ;
    LAYER M2 ;
     POLYGON  0 0 0 8 6 8 6 4 10 4 10 0 ;
    LAYER M3 ;
     POLYGON  0 0 0 8 6 8 6 4 10 4 10 0 ;
    LAYER M4 ;
     POLYGON  0 0 0 8 6 8 6 4 10 4 10 0 ;
    LAYER M5 ;
     POLYGON  0 0 0 8 6 8 6 4 10 4 10 0 ;
    LAYER M6 ;
     POLYGON  0 0 0 8 6 8 6 4 10 4 10 0 ;
    LAYER M7 ;
     POLYGON  0 0 0 8 6 8 6 4 10 4 10 0 ;
  END
END dser

END LIBRARY
