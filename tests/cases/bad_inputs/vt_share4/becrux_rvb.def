VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN becrux_rvb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 16 ;
    - g_lane\[0\].u_lane rvb_lane + FIXED ( 0 0 ) N ;
    - g_lane\[1\].u_lane rvb_lane + FIXED ( 30000 0 ) FN ;
    - g_lane\[2\].u_lane rvb_lane + FIXED ( 0 10000 ) N ;
    - g_lane\[3\].u_lane rvb_lane + FIXED ( 30000 10000 ) FN ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1200 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1400 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 1600 0 ) N ;
    - u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 1800 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1800 270 ) FS ;
    - u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 2600 270 ) FS ;
    - u_flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 3400 270 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 2600 0 ) N ;
END COMPONENTS
END DESIGN
