VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gmvc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 9 ;
    - u_bank0 gmvc_bank + FIXED ( 2000 2000 ) N + HALO 1080 540 1080 540 ;
    - u_bank1 gmvc_bank + FIXED ( 36000 2000 ) FN + HALO 1080 540 1080 540 ;
    - u_intake/_201_ INVx1_ASAP7_75t_R + PLACED ( 27000 25920 ) N ;
    - spare_g000_nand2_0 NAND2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 27000 10260 ) N ;
    - spare_g000_buf BUFx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 27540 10260 ) N ;
    - spare_g000_flop SDFHx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 28620 10260 ) N ;
    - spare_g000_tie TIELOx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 30240 10260 ) N ;
    - spare_g000_nand2_0_2 TIELOx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 31320 10260 ) N ;
    - spare_g000_nand2_0_3 TIELOx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 31860 10260 ) N ;
END COMPONENTS
NETS 7 ;
    - clk ( PIN clk ) ( spare_g000_flop CLK ) ( u_bank0 clk ) ( u_bank1 clk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_g000_flop SE ) + USE SIGNAL ;
    - u_intake/a ( u_intake/_201_ Y ) ( u_bank0 scan_in[0] ) + USE SIGNAL ;
    - spare_g000_tie_lo ( spare_g000_tie L ) ( spare_g000_buf A ) ( spare_g000_flop D ) + USE SIGNAL ;
    - spare_g000_nand2_0_a ( spare_g000_nand2_0_2 L ) ( spare_g000_nand2_0 A ) + USE SIGNAL ;
    - spare_g000_nand2_0_b ( spare_g000_nand2_0_3 L ) ( spare_g000_nand2_0 B ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( spare_g000_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
