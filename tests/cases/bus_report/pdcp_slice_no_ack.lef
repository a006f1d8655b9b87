VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pdcp_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 20 ;
  PIN clk_core
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 20.0 0.0 20.1 0.2 ;
    END
  END clk_core
  PIN rst_core
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 21.0 0.0 21.1 0.2 ;
    END
  END rst_core
  PIN ing_valid
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 22.0 0.0 22.1 0.2 ;
    END
  END ing_valid
  PIN a_cmd_valid
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 10.0 0.0 10.1 0.2 ;
    END
  END a_cmd_valid
  PIN a_ack_valid
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 11.0 0.0 11.1 0.2 ;
    END
  END a_ack_valid
  PIN a_out_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 5.0 0.0 5.1 0.2 ;
    END
  END a_out_valid
  PIN b_cmd_valid
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 30.0 0.0 30.1 0.2 ;
    END
  END b_cmd_valid
  PIN b_out_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 35.0 0.0 35.1 0.2 ;
    END
  END b_out_valid
END pdcp_slice

END LIBRARY
