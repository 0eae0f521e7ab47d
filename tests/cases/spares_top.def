VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gmvc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 7 ;
    - u_bank0 gmvc_bank + FIXED ( 2000 2000 ) N + HALO 1080 540 1080 540 ;
    - u_bank1 gmvc_bank + FIXED ( 36000 2000 ) FN + HALO 1080 540 1080 540 ;
    - u_intake/_201_ INVx1_ASAP7_75t_R + PLACED ( 27000 25920 ) N ;
    - spare_g000_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 27000 10260 ) N ;
    - spare_g000_buf BUFx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 27540 10260 ) N ;
    - spare_g000_flop SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 28620 10260 ) N ;
    - spare_g000_tie TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 30240 10260 ) N ;
END COMPONENTS
END DESIGN
