# Abstract with planted faults
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ibaneta_lq
  FOREIGN ibaneta_lq -0.038 -0.2 ;
  CLASS BLOCK ;
  SIZE 134.53 BY 134.8 ;
  PIN al0_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 70.976 0.0 71.008 0.069 ;
    END
  END al0_ready
  PIN al0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 70.896 0.0 70.92 0.084 ;
    END
  END al0_valid
  PIN wb0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.5 77.504 0.569 77.536 ;
    END
  END wb0_valid
  PIN wb0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.0 77.376 0.069 77.408 ;
    END
  END wb0_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 2.5 126.3 131.992 127.9 ;
        RECT 2.5 116.3 131.992 117.9 ;
        RECT 2.5 106.3 131.992 107.9 ;
        RECT 2.5 96.3 131.992 97.9 ;
        RECT 2.5 86.3 131.992 87.9 ;
        RECT 2.5 76.3 131.992 77.9 ;
        RECT 2.5 66.3 131.992 67.9 ;
        RECT 2.5 56.3 131.992 57.9 ;
        RECT 2.5 46.3 131.992 47.9 ;
        RECT 2.5 36.3 131.992 37.9 ;
        RECT 2.5 26.3 131.992 27.9 ;
        RECT 2.5 16.3 131.992 17.9 ;
        RECT 2.5 6.3 131.992 7.9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 2.5 123.7 131.992 125.3 ;
        RECT 2.5 113.7 131.992 115.3 ;
        RECT 2.5 103.7 131.992 105.3 ;
        RECT 2.5 93.7 131.992 95.3 ;
        RECT 2.5 83.7 131.992 85.3 ;
        RECT 2.5 73.7 131.992 75.3 ;
        RECT 2.5 63.7 131.992 65.3 ;
        RECT 2.5 53.7 131.992 55.3 ;
        RECT 2.5 43.7 131.992 45.3 ;
        RECT 2.5 33.7 131.992 35.3 ;
        RECT 2.5 23.7 131.992 25.3 ;
        RECT 2.5 13.7 131.992 15.3 ;
        RECT 2.5 3.7 131.992 5.3 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT 0.0 0.0 134.492 134.6 ;
    LAYER LVTP ;
     RECT 0.0 0.0 134.492 134.6 ;
    LAYER RVTN ;
     RECT 0.0 0.0 134.492 134.6 ;
    LAYER RVTP ;
     RECT 0.0 0.0 134.492 134.6 ;
    LAYER M1 ;
     RECT 0.0 0.0 134.492 134.6 ;
    LAYER M2 ;
     RECT 0.0 0.0 134.492 134.6 ;
    LAYER M4 ;
     RECT 0.0 0.0 134.492 134.6 ;
    LAYER M5 ;
     RECT 0.0 0.0 134.492 60.0 ;
    LAYER M6 ;
     RECT 0.0 0.0 134.492 134.6 ;
    LAYER M7 ;
     RECT 0.0 0.0 134.492 134.6 ;
    LAYER M8 ;
     RECT 0.0 0.0 134.492 134.6 ;
  END
END ibaneta_lq
END LIBRARY
