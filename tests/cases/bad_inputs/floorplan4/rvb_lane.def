VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rvb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 107730 343440 ) ;
TRACKS Y 12 DO 7155 STEP 48 LAYER M4 ;
COMPONENTS 10 ;
    - u_delay_memory.g_bank\[0\].u_bank.u_sram.u_macro fakeram7_2048x39 + FIXED ( 0 0 ) FN ;
    - u_delay_memory.g_bank\[1\].u_bank.u_sram.u_macro fakeram7_2048x39 + FIXED ( 34330 0 ) N ;
    - u_delay_memory.g_bank\[2\].u_bank.u_sram.u_macro fakeram7_2048x39 + FIXED ( 54660 0 ) FN ;
    - u_delay_memory.g_bank\[3\].u_bank.u_sram.u_macro fakeram7_2048x39 + FIXED ( 0 176816 ) S ;
    - u_delay_memory.g_bank\[4\].u_bank.u_sram.u_macro fakeram7_2048x39 + FIXED ( 34330 176816 ) N ;
    - u_delay_memory.g_bank\[5\].u_bank.u_sram.u_macro fakeram7_2048x39 + FIXED ( 54660 176816 ) S ;
    - u_sequencer.u_code_0.u_macro fakeram_256x64 + FIXED ( 91010 124608 ) N ;
    - u_sequencer.u_code_1.u_macro fakeram_256x64 + FIXED ( 91010 176808 ) S ;
    - u_datapath.u_keep BUFx2_ASAP7_75t_R + PLACED ( 25000 50000 ) N ;
    - u_sequencer.u_next BUFx2_ASAP7_75t_R + PLACED ( 80000 170000 ) N ;
END COMPONENTS
PINS 3 ;
    - frame_start + NET frame_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25308 343398 ) N ;
    - clear_busy + NET clear_busy + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 107688 200004 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50004 343398 ) N ;
END PINS
NETS 2 ;
    - frame_start ( PIN frame_start ) ( u_sequencer.u_next A ) + USE SIGNAL ;
    - clear_busy ( PIN clear_busy ) ( u_datapath.u_keep Y ) + USE SIGNAL ;
END NETS
END DESIGN
