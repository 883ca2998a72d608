VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
  SPACING 0.018 ;
END M3
LAYER V3
  TYPE CUT ;
END V3
LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M4
LAYER V4
  TYPE CUT ;
END V4
LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.024 ;
  SPACING 0.024 ;
END M5
LAYER V5
  TYPE CUT ;
END V5
LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M6
LAYER V6
  TYPE CUT ;
END V6
LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M7
LAYER V7
  TYPE CUT ;
END V7
LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
END M8
LAYER V8
  TYPE CUT ;
END V8
LAYER M9
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.04 ;
  SPACING 0.04 ;
END M9

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.027 -0.016 0.027 0.016 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
END VIA67
VIA VIA78 DEFAULT
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
  LAYER V7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M8 ;
    RECT -0.027 -0.020 0.027 0.020 ;
END VIA78
END LIBRARY
