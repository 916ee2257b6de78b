VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rvb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
COMPONENTS 13 ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_delay_memory.g_bank\[0\].u_bank.u_sram.u_macro fakeram7_2048x39 + FIXED ( 5000 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1200 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1400 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1800 270 ) FS ;
    - u_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 2600 270 ) FS ;
    - u_mul_0 FAx1_ASAP7_75t_SL + PLACED ( 1800 0 ) N ;
    - u_mul_1 FAx1_ASAP7_75t_SL + PLACED ( 2600 0 ) N ;
    - u_mul_2 FAx1_ASAP7_75t_SL + PLACED ( 3400 0 ) N ;
    - u_mul_3 FAx1_ASAP7_75t_SL + PLACED ( 4200 0 ) N ;
END COMPONENTS
END DESIGN
