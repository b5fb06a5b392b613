# A three-pin abstract of the lane, written for the view check's fault case.
VERSION 5.8 ;
MACRO xtc_lane
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 10 0 10.2 0.5 ;
    END
  END core_clk
  PIN bc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 20 0 20.2 0.5 ;
    END
  END bc_valid
  PIN rt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 30 0 30.2 0.5 ;
    END
  END rt_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 0 40 100 50 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 0 60 100 70 ;
    END
  END VSS
END xtc_lane
END LIBRARY
