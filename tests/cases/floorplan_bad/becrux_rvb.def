VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN becrux_rvb ;
UNITS DISTANCE MICRONS 1000 ;
# An L of the right proportions with faults of every kind that the check looks for:
# a delay macro upright in row A, a cell deep in a channel, a cell in the notch, a pin
# on the notch, an AXI pin on the west edge, a pin and a wire on M8, a plain flop, and a
# chain that ends on a synchronizer's first stage.
DIEAREA ( 0 0 ) ( 0 460000 ) ( 270000 460000 ) ( 270000 299000 ) ( 450000 299000 ) ( 450000 0 ) ;
TRACKS Y 12 DO 9583 STEP 48 LAYER M4 ;
COMPONENTS 9 ;
    - bank_b0 fakeram7_2048x39 + FIXED ( 0 0 ) FN ;
    - bank_b1 fakeram7_2048x39 + FIXED ( 34330 0 ) N ;
    - bank_a0 fakeram7_2048x39 + FIXED ( 0 293400 ) N ;
    - cache_0 fakeram_256x128 + FIXED ( 300000 0 ) N ;
    - u_channel BUFx2_ASAP7_75t_R + PLACED ( 25000 20000 ) N ;
    - u_notch BUFx2_ASAP7_75t_R + PLACED ( 350000 400000 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 200000 ) N ;
    - u_sync.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 102000 200000 ) N ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 104000 200000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 201000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 202000 ) N ;
    - sin_valid + NET sin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 300000 299000 ) N ;
    - m_axi_awvalid + NET m_axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 250000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -40 -40 ) ( 40 40 ) + PLACED ( 40 210000 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_flop_0 CLK ) ( u_sync.first_stage CLK ) ( u_plain CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SI ) + USE SIGNAL ;
    - flop_q ( u_flop_0 QN ) ( u_sync.first_stage SI ) ( u_sync.first_stage D ) + USE SIGNAL ;
    - scan_out[0] ( u_sync.first_stage QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - sin_valid ( PIN sin_valid ) ( u_channel A ) + USE SIGNAL ;
    - far ( u_channel Y ) ( u_notch A ) + USE SIGNAL
      + ROUTED M8 ( 25000 20000 ) ( 350000 * ) ;
END NETS
END DESIGN
