VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ranging_modem
  FOREIGN ranging_modem 0 0 ;
  CLASS BLOCK ;
  SIZE 96 BY 84 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 42.32 0.72 42.52 ;
    END
  END clk_core
  PIN clk_fabric
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  95.28 42.32 96 42.52 ;
    END
  END clk_fabric
  PIN rst_fabric_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  95.28 21.32 96 21.52 ;
    END
  END rst_fabric_n
  PIN link_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  95.28 63.32 96 63.52 ;
    END
  END link_in_ready
  PIN frame_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  76.7 83.28 76.9 84 ;
    END
  END frame_in[0]
  PIN frame_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  78.14 83.28 78.34 84 ;
    END
  END frame_in[1]
  PIN frame_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  76.7 0 76.9 0.72 ;
    END
  END frame_out[0]
  PIN frame_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  78.14 0 78.34 0.72 ;
    END
  END frame_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 8 24 76 ;
        RECT  60 8 64 76 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  30 8 34 76 ;
        RECT  70 8 74 76 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 96 84 ;
    LAYER Metal2 ;
     RECT  0 0 96 84 ;
    LAYER Metal3 ;
     RECT  0 0 96 84 ;
    LAYER Metal4 ;
     RECT  0 0 96 84 ;
    LAYER Metal5 ;
     RECT  0 0 96 84 ;
    LAYER TopMetal1 ;
     RECT  0 0 96 84 ;
  END
END ranging_modem
END LIBRARY
