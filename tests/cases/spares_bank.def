VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gmvc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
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
END DESIGN
