VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO LOGIC_ASAP7_75t_L
  CLASS CORE ;
  SIZE 245.862 BY 27.0 ;
END LOGIC_ASAP7_75t_L
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.36 BY 33.6 ;
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.048 0.024 0.072 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.048 0.024 5.072 ;
    END
  END data[1]
  PIN data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.048 0.024 10.072 ;
    END
  END data[2]
  PIN data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.048 0.024 15.072 ;
    END
  END data[3]
  PIN VDD
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.048 0.384 8.312 0.480 ;
    END
  END VDD
END fakeregfile_128x64
MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 8.36 BY 28.0 ;
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.048 0.024 0.072 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.048 0.024 5.072 ;
    END
  END data[1]
  PIN data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.048 0.024 10.072 ;
    END
  END data[2]
  PIN data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.048 0.024 15.072 ;
    END
  END data[3]
  PIN VDD
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.048 0.384 8.312 0.480 ;
    END
  END VDD
END fakeregfile_64x64
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 42.0 ;
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.048 0.024 0.072 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.048 0.024 5.072 ;
    END
  END data[1]
  PIN data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.048 0.024 10.072 ;
    END
  END data[2]
  PIN data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.048 0.024 15.072 ;
    END
  END data[3]
  PIN VDD
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.048 0.384 16.672 0.480 ;
    END
  END VDD
END fakeram_256x64
END LIBRARY
