# abstract of invermere_me with M7 band 2 obstructed, which check_lef.tcl must reject
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO invermere_me
  FOREIGN invermere_me 0 0 ;
  CLASS BLOCK ;
  SIZE 280.32 BY 204.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.664 0 191.688 0.084 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  271.837 2.151 273.437 201.969 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  274.962 2.151 276.562 201.969 ;
    END
  END VSS
  OBS
    LAYER M6 ;
     RECT  0 0 280.32 204.32 ;
    LAYER M8 ;
     RECT  0 0 280.32 204.32 ;
    LAYER M9 ;
     RECT  0 0 280.32 204.32 ;
    LAYER M7 ;
      RECT 0.000 0.000 17.493 204.320 ;
      RECT 32.826 0.000 63.492 204.320 ;
      RECT 78.825 0.000 155.490 204.320 ;
      RECT 170.823 0.000 201.489 204.320 ;
      RECT 216.822 0.000 247.488 204.320 ;
      RECT 262.821 0.000 280.320 204.320 ;
  END
END invermere_me
END LIBRARY
