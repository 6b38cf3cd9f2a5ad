# pt_out_side[0] sits 0.288 um east of its twin pt_in_side[0]; the other pins line up.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bergamot_rdo
  FOREIGN bergamot_rdo 0 0 ;
  CLASS BLOCK ;
  SIZE 40.5 BY 27.0 ;
  PIN pt_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.016 26.808 20.040 27.0 ;
    END
  END pt_in_data[0]
  PIN pt_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  20.224 26.808 20.256 27.0 ;
    END
  END pt_in_data[1]
  PIN pt_in_side[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.160 26.808 20.184 27.0 ;
    END
  END pt_in_side[0]
  PIN pt_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.016 0 20.040 0.192 ;
    END
  END pt_out_data[0]
  PIN pt_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  20.224 0 20.256 0.192 ;
    END
  END pt_out_data[1]
  PIN pt_out_side[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.448 0 20.472 0.192 ;
    END
  END pt_out_side[0]
END bergamot_rdo

END LIBRARY
