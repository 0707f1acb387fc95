VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE CoreSite
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
END sg13g2_buf_1

MACRO sg13g2_sdfrbpq_1
  CLASS CORE ;
  SIZE 16.8 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SCD
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
  END CLK
  PIN RESET_B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q
END sg13g2_sdfrbpq_1

MACRO sg13g2_dllrq_1
  CLASS CORE ;
  SIZE 7.68 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN GATE_N
    DIRECTION INPUT ;
    USE SIGNAL ;
  END GATE_N
  PIN RESET_B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q
END sg13g2_dllrq_1

MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 0.48 BY 3.78 ;
END sg13g2_fill_1

MACRO cell_cluster
  CLASS CORE ;
  SIZE 480.0 BY 37.8 ;
END cell_cluster

MACRO sg13g2_IOPadIn
  CLASS PAD INPUT ;
  SIZE 80.0 BY 180.0 ;
  PIN pad
    DIRECTION INOUT ;
    USE SIGNAL ;
  END pad
  PIN p2c
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END p2c
END sg13g2_IOPadIn

MACRO sg13g2_IOPadOut16mA
  CLASS PAD OUTPUT ;
  SIZE 80.0 BY 180.0 ;
  PIN c2p
    DIRECTION INPUT ;
    USE SIGNAL ;
  END c2p
  PIN pad
    DIRECTION INOUT ;
    USE SIGNAL ;
  END pad
END sg13g2_IOPadOut16mA

MACRO sg13g2_IOPadAnalog
  CLASS PAD ;
  SIZE 80.0 BY 180.0 ;
END sg13g2_IOPadAnalog

MACRO sg13g2_IOPadVdd
  CLASS PAD ;
  SIZE 80.0 BY 180.0 ;
END sg13g2_IOPadVdd

MACRO sg13g2_IOPadVss
  CLASS PAD ;
  SIZE 80.0 BY 180.0 ;
END sg13g2_IOPadVss

MACRO sg13g2_IOPadIOVdd
  CLASS PAD ;
  SIZE 80.0 BY 180.0 ;
END sg13g2_IOPadIOVdd

MACRO sg13g2_IOPadIOVss
  CLASS PAD ;
  SIZE 80.0 BY 180.0 ;
END sg13g2_IOPadIOVss

MACRO RM_IHPSG13_1P_64x64_c2_bm_bist
  CLASS BLOCK ;
  SIZE 784.48 BY 64.36 ;
  PIN A_ADDR[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 388.44 0 388.7 0.26 ;
    END
  END A_ADDR[0]
END RM_IHPSG13_1P_64x64_c2_bm_bist

MACRO RM_IHPSG13_2P_256x32_c2_bm_bist
  CLASS BLOCK ;
  SIZE 702.83 BY 136.97 ;
  PIN A_ADDR[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 367.505 0 367.765 0.26 ;
    END
  END A_ADDR[0]
END RM_IHPSG13_2P_256x32_c2_bm_bist

END LIBRARY
