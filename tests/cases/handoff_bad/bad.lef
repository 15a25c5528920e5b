# bad.lef : pin b on the north edge, where the DEF has it on the east, and
# a Metal5 obstruction over the whole outline, reserved tracks included
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bad
  CLASS BLOCK ;
  SIZE 20.16 BY 16.8 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 3.68 0.72 3.88 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 15.0 16.08 15.2 16.8 ;
    END
  END b
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 9.98 0 10.18 0.72 ;
    END
  END clk
  OBS
    LAYER Metal5 ;
      RECT 0 0 20.16 16.8 ;
  END
END bad

END LIBRARY
