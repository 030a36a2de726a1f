# A small block named smmu_write with one pin on each layer of each edge, for
# the read-back of the abstract. It is 21.648 um tall, which like the real
# block is a whole number of M4 pitches and 0.016 um over a whole number of
# M6 pitches.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO smmu_write
  FOREIGN smmu_write 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 21.648 ;
  PIN west_m4
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.8 0.084 4.824 ;
    END
  END west_m4
  PIN west_m6
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 6.4 0.07 6.432 ;
    END
  END west_m6
  PIN east_m4
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.716 7.2 10.8 7.224 ;
    END
  END east_m4
  PIN east_m6
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  10.73 9.6 10.8 9.632 ;
    END
  END east_m6
  PIN south_m5
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.84 0 3.864 0.07 ;
    END
  END south_m5
  PIN south_m7
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  5.12 0 5.152 0.07 ;
    END
  END south_m7
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 0 2.6 21.648 ;
        RECT  7.48 0 9.08 21.648 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.24 0 5.84 21.648 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 21.648 ;
    LAYER M2 ;
     RECT  0 0 10.8 21.648 ;
    LAYER M3 ;
     RECT  0 0 10.8 21.648 ;
    LAYER M4 ;
     RECT  0 0 10.8 21.648 ;
    LAYER M5 ;
     RECT  0 0 10.8 21.648 ;
    LAYER M6 ;
     RECT  0 0 10.8 21.648 ;
    LAYER M7 ;
     RECT  0 0 10.8 21.648 ;
    LAYER M8 ;
     RECT  0 0 10.8 21.648 ;
  END
END smmu_write
END LIBRARY
