# Hand-written LEF for the tests of scripts/floorplan_figures.py: one site,
# a cell, a tap, a filler, a memory macro and a partition.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite

MACRO CELLA
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.080 BY 0.270 ;
  SITE coresite ;
END CELLA

MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
  SITE coresite ;
END TAP

MACRO FILL
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.270 ;
  SITE coresite ;
END FILL

MACRO MEM
  CLASS BLOCK ;
  SIZE 5.000 BY 4.000 ;
END MEM

MACRO part
  CLASS BLOCK ;
  SIZE 20.000 BY 40.000 ;
END part

END LIBRARY
