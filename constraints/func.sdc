source [file join [file dirname [info script]] core_period.tcl]

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi -period 1000 [get_ports clk_axi]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_axi]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_en low selects every flop's functional data pin and opens no clock gate for test.
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets the reset synchronizers, not the reset pins, drive the domain resets.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# reset pins
# The reset pins are asynchronous to every clock and reach only the reset synchronizers in this mode:
# the synchronizer bypass is a net of its own, which test_mode = 0 holds at 0. They are bounded to one
# core period from the pin, and removal is left to the synchronizers.
set resets [get_ports {rst_core_n rst_axi_n rst_reg_n}]
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# scan ports
# In this mode the scan ports are tester pins, asynchronous to every clock, that carry no functional
# data. Until the chains are stitched in the layout, scan_in drives nothing and scan_out is tied low,
# and these bounds would match no path.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter "direction == input"]
if {[llength $scan_loads]} {
    # scan_in reaches only scan data pins, which scan_en = 0 deselects
    set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    # scan_out carries a chain's last flop to the tester, which reads it in shift mode alone
    set_max_delay -ignore_clock_latency $core_period -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}

# line cache FIFOs
# The Gray pointers and the stop acknowledges of the asynchronous FIFOs reach the other clock only
# through two-flop synchronizers. Their first stages get the same bound as the levels above.
set core_registers [all_registers -clock clk_core]
set axi_registers [all_registers -clock clk_axi]
set fifo_into_core [get_pins {u_line_cache.u_rdat_fifo.u_wr_ptr_sync.first_stage*/D
    u_line_cache.u_bresp_fifo.u_wr_ptr_sync.first_stage*/D
    u_line_cache.u_req_fifo.u_rd_ptr_sync.first_stage*/D
    u_line_cache.u_wdat_fifo.u_rd_ptr_sync.first_stage*/D
    u_line_cache.u_axi_ack_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency $core_period -from $axi_registers -to $fifo_into_core
set_false_path -hold -from $axi_registers -to $fifo_into_core
set fifo_into_axi [get_pins {u_line_cache.u_req_fifo.u_wr_ptr_sync.first_stage*/D
    u_line_cache.u_wdat_fifo.u_wr_ptr_sync.first_stage*/D
    u_line_cache.u_rdat_fifo.u_rd_ptr_sync.first_stage*/D
    u_line_cache.u_bresp_fifo.u_rd_ptr_sync.first_stage*/D
    u_line_cache.u_core_ack_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency $core_period -from $core_registers -to $fifo_into_axi
set_false_path -hold -from $core_registers -to $fifo_into_axi

# A FIFO entry is written at least two reader cycles before the synchronized write pointer shows it,
# and is not written again until the reader's pointer has come back, so the reader takes the storage
# as qualified data. Only the reader's head register samples the storage, through the entry
# multiplexer, and the bound is one core period to that register. Any other path from the storage
# stays timed on the clocks, where it fails.
set storage_to_core [get_cells {u_line_cache.u_rdat_fifo.memory* u_line_cache.u_bresp_fifo.memory*}]
set head_in_core [get_cells {u_line_cache.u_rdat_fifo.rd_data* u_line_cache.u_bresp_fifo.rd_data*}]
set_max_delay -ignore_clock_latency $core_period -from $storage_to_core -to $head_in_core
set_false_path -hold -from $storage_to_core -to $head_in_core
set storage_to_axi [get_cells {u_line_cache.u_req_fifo.memory* u_line_cache.u_wdat_fifo.memory*}]
set head_in_axi [get_cells {u_line_cache.u_req_fifo.rd_data* u_line_cache.u_wdat_fifo.rd_data*}]
set_max_delay -ignore_clock_latency $core_period -from $storage_to_axi -to $head_in_axi
set_false_path -hold -from $storage_to_axi -to $head_in_axi
