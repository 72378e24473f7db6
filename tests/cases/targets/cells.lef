# Hand-written LEF for the tests of scripts/check_targets.py: one site, a
# scan flop, a plain flop, a buffer, a tap, a RAM macro whose signal pins
# stand on its west edge at R0, a partition with one scan chain, and a via.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.05 -0.01 0.05 0.01 ;
  LAYER V2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M3 ;
    RECT -0.01 -0.05 0.01 0.05 ;
END VIA23

SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite

MACRO SDFHx1
  CLASS CORE ;
  SIZE 1.000 BY 0.270 ;
  SITE coresite ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END SDFHx1

MACRO DFFHQNx1
  CLASS CORE ;
  SIZE 0.800 BY 0.270 ;
  SITE coresite ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END DFFHQNx1

MACRO BUFx2
  CLASS CORE ;
  SIZE 0.500 BY 0.270 ;
  SITE coresite ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BUFx2

MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 0.500 BY 0.270 ;
  SITE coresite ;
END TAP

MACRO RAM
  CLASS BLOCK ;
  SIZE 3.600 BY 4.000 ;
  PIN wen
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.100 1.024 ;
    END
  END wen
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.000 0.100 2.024 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 3.000 0.000 3.600 4.000 ;
    END
  END VDD
END RAM

MACRO PART
  CLASS BLOCK ;
  SIZE 8.000 BY 16.000 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 1.000 15.900 1.018 16.000 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.000 15.900 2.018 16.000 ;
    END
  END scan_out[0]
END PART
