VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN becrux_rvb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 12 ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_ram fakeram_256x64 + FIXED ( 2000 2000 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 1200 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1400 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 1600 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1800 270 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 1800 0 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 2600 270 ) FS ;
    - u_xor_0 XOR2xp5_ASAP7_75t_SL
      + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
