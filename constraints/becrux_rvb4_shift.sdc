set core_period 868

# clocks
# every clock port is driven by the tester's shift clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en high selects every flop's scan data pin and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode high makes each domain reset follow its reset pin, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset pin inactive while it shifts. No flop takes its reset with scan_en high,
# and test_mode routes the pins past the synchronizers, so a moving reset would be a false path here.
set_case_analysis 1 [get_ports {rst_core_n rst_axi_n rst_reg_n}]

source [file join [file dirname [info script]] common.tcl]

# scan ports
# The hub's chains take ports 0 to 23 by domain: 0 to 19 shift on clk_core, 20 to 22 on clk_axi and
# 23 on clk_reg. Ports 24 to 75 carry the lanes' own chains, 13 a lane, all on clk_core. Each port is
# timed against its own chain's clock, at that tree's mean arrival.
foreach {clock first last} {clk_core 0 19 clk_axi 20 22 clk_reg 23 23 clk_core 24 75} {
    set scan_inputs {}
    set scan_outputs {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend scan_inputs "scan_in\[$index\]"
        lappend scan_outputs "scan_out\[$index\]"
    }
    set edge [at_mean_arrival $clock]
    set_input_delay {*}$edge -max 4000 [get_ports $scan_inputs]
    set_input_delay {*}$edge -min 0 [get_ports $scan_inputs]
    set_output_delay {*}$edge -max 4000 [get_ports $scan_outputs]
    set_output_delay {*}$edge -min 0 [get_ports $scan_outputs]
}

# line cache FIFO crossings
# The shared constraints bound the other crossings in every mode. These FIFO crossings are bounded in
# the functional constraints alone, and in this mode their clocks share the tester's waveform while
# each comes through its own tree, so the timer would count the difference between the trees as hold
# time. None of them captures data while shifting, because scan_en selects SI at every scan flop, the
# synchronizer stages and FIFO heads included. Hold is therefore not checked at their functional
# endpoints. Setup stays timed at the shift period, and every chain stays inside one domain, so the
# shift paths from QN to SI keep their hold checks.
set core_registers [all_registers -clock clk_core]
set axi_registers [all_registers -clock clk_axi]
set fifo_into_core [get_pins {u_line_cache.u_rdat_fifo.u_wr_ptr_sync.first_stage*/D
    u_line_cache.u_bresp_fifo.u_wr_ptr_sync.first_stage*/D
    u_line_cache.u_req_fifo.u_rd_ptr_sync.first_stage*/D
    u_line_cache.u_wdat_fifo.u_rd_ptr_sync.first_stage*/D
    u_line_cache.u_axi_ack_sync.first_stage*/D}]
set_false_path -hold -from $axi_registers -to $fifo_into_core
set fifo_into_axi [get_pins {u_line_cache.u_req_fifo.u_wr_ptr_sync.first_stage*/D
    u_line_cache.u_wdat_fifo.u_wr_ptr_sync.first_stage*/D
    u_line_cache.u_rdat_fifo.u_rd_ptr_sync.first_stage*/D
    u_line_cache.u_bresp_fifo.u_rd_ptr_sync.first_stage*/D
    u_line_cache.u_core_ack_sync.first_stage*/D}]
set_false_path -hold -from $core_registers -to $fifo_into_axi
set_false_path -hold -from [get_cells {u_line_cache.u_rdat_fifo.memory* u_line_cache.u_bresp_fifo.memory*}] \
    -to [get_cells {u_line_cache.u_rdat_fifo.rd_data* u_line_cache.u_bresp_fifo.rd_data*}]
set_false_path -hold -from [get_cells {u_line_cache.u_req_fifo.memory* u_line_cache.u_wdat_fifo.memory*}] \
    -to [get_cells {u_line_cache.u_req_fifo.rd_data* u_line_cache.u_wdat_fifo.rd_data*}]
