# Technology for the current-density check's missing-limit case: Metal5 has no DC limit
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.2 ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal4
LAYER Via4
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via4
LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.2 ;
END Metal5
END LIBRARY
