source /opt/signoff/sdc.tcl

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their own delays get 10% in place of 5%.
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" m_axi_*]

# sample streams (clk_core)
set core [at_mean_arrival clk_core]
set stream_in [get_ports -filter "direction == input" {sin_* sout_*}]
set stream_out [get_ports -filter "direction == output" {sin_* sout_*}]
set_input_delay {*}$core -max 350 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 350 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# AXI4 master (clk_axi)
set axi [at_mean_arrival clk_axi]
set axi_in [get_ports -filter "direction == input" m_axi_*]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$axi -max 500 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 500 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# register port (clk_reg)
set reg [at_mean_arrival clk_reg]
set reg_in [get_ports -filter "direction == input" reg_*]
set reg_out [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg -max 2250 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 2250 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# crossings
# Each synchronizer's first stage samples a level from another clock. Its data pin is bounded to one core
# period from that clock, so that the two stages keep most of a cycle to settle, and hold does not apply.
# levels into clk_core
set into_core [get_pins {u_axi_rst_core_sync.first_stage*/D u_reg_core.u_req_sync.first_stage*/D}]
set foreign [all_registers -clock {clk_axi clk_reg}]
set_max_delay -ignore_clock_latency $core_period -from $foreign -to $into_core
set_false_path -hold -from $foreign -to $into_core

# core levels into clk_axi
set into_axi [get_pins u_core_rst_axi_sync.first_stage*/D]
set foreign [all_registers -clock clk_core]
set_max_delay -ignore_clock_latency $core_period -from $foreign -to $into_axi
set_false_path -hold -from $foreign -to $into_axi

# core levels into clk_reg
set into_reg [get_pins {u_core_rst_reg_sync.first_stage*/D u_reg_port.u_ack_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency $core_period -from $foreign -to $into_reg
set_false_path -hold -from $foreign -to $into_reg

# The register port holds address, write enable and data stable from before the request level rises
# until after the core has seen it fall, so the core samples them as qualified data.
set request_fields [get_cells {u_reg_port.req_we* u_reg_port.req_addr* u_reg_port.req_wdata*}]
set core_registers [all_registers -clock clk_core]
set_max_delay -ignore_clock_latency $core_period -from $request_fields -to $core_registers
set_false_path -hold -from $request_fields -to $core_registers

# The read data is held from before the acknowledge level rises until the request falls, and the
# register port takes it after synchronizing the acknowledge.
set read_data [get_cells u_reg_core.ack_rdata*]
set reg_registers [all_registers -clock clk_reg]
set_max_delay -ignore_clock_latency $core_period -from $read_data -to $reg_registers
set_false_path -hold -from $read_data -to $reg_registers
