VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gmvc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20160 ) ;
COMPONENTS 1 ;
    - u_lookup/_101_ NAND2x1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9000 -80 ) ( 9000 80 )
        + LAYER M6 ( -9000 -5456 ) ( 9000 -5296 )
        + FIXED ( 10000 18000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -9000 -80 ) ( 9000 80 )
        + LAYER M6 ( -9000 -5456 ) ( 9000 -5296 )
        + FIXED ( 10000 15312 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 19904 10080 ) N ;
    - lk_key[0] + NET lk_key[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 19904 9504 ) N ;
    - lk_key[1] + NET lk_key[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -96 -16 ) ( 96 16 )
        + FIXED ( 19904 9440 ) N ;
    - rs_valid + NET rs_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 19904 4896 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -96 -16 ) ( 96 16 ) + FIXED ( 19904 4832 ) N ;
END PINS
END DESIGN
