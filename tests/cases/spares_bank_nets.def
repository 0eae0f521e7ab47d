VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gmvc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 540 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 19170 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_lookup/_101_ NAND2x1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_lookup/_102_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - spare_g000_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 4320 ) N ;
    - spare_g000_inv_0 INVx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 4860 4320 ) N ;
    - spare_g000_flop SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 4320 ) N ;
    - spare_g000_tie TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 7020 4320 ) N ;
    - spare_g001_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 14580 14310 ) FS ;
    - spare_g001_flop SDFHx1_ASAP7_75t_R
      + SOURCE DIST + PLACED ( 15120 14310 ) FS ;
    - spare_g001_tie TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 16740 14310 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19988 10000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19988 9000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19988 8000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19988 7000 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_lookup/_102_ CLK ) ( spare_g000_flop CLK ) ( spare_g001_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_g000_flop SE ) ( spare_g001_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_g000_flop SI ) + USE SIGNAL ;
    - spare_g000_flop_scan_qn ( spare_g000_flop QN ) ( spare_g001_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_g001_flop QN ) + USE SIGNAL ;
    - spare_g000_tie_lo ( spare_g000_tie L ) ( spare_g000_nand2_0 A ) ( spare_g000_nand2_0 B )
      ( spare_g000_flop D ) + USE SIGNAL ;
    - spare_g001_tie_lo ( spare_g001_tie L ) ( spare_g001_nand2_0 A ) ( spare_g001_nand2_0 B )
      ( spare_g001_flop D ) + USE SIGNAL ;
    - spare_g001_nand2_0_y ( spare_g001_nand2_0 Y ) + USE SIGNAL ;
    - u_lookup/q ( u_lookup/_102_ QN ) ( u_lookup/_101_ A ) ( spare_g000_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 6500 2200 ) ( 5000 * )
      NEW M2 ( 5000 2200 ) ( * 4400 ) ;
    - eco_lookup_qn ( spare_g000_inv_0 Y ) ( u_lookup/_101_ B ) + USE SIGNAL
      + ROUTED M3 ( 4900 4400 ) ( * 2200 )
      NEW M2 ( 4900 2200 ) ( 5500 * ) ;
END NETS
END DESIGN
