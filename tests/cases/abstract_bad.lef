# Written by tests/cases/make_check_cases.py; a faulty input for the abstract check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lemon_ipf
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 10.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.976 0.500 5.024 ;
    END
  END clk
  PIN pf_ready[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.048 0.000 10.096 0.500 ;
    END
  END pf_ready[0]
  OBS
    LAYER M1 ;
      RECT 1.000 1.000 19.000 9.000 ;
      RECT 2.000 2.000 3.000 3.000 ;
  END
END lemon_ipf

END LIBRARY
