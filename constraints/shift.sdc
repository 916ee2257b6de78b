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
# A chain belongs to the clock domain that stitching gives it, so the scan ports are timed against all
# three clocks, which share one waveform in this mode.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
foreach clock {clk_core clk_axi clk_reg} {
    set edge [at_mean_arrival $clock]
    set_input_delay {*}$edge -add_delay -max 4000 $scan_inputs
    set_input_delay {*}$edge -add_delay -min 0 $scan_inputs
    set_output_delay {*}$edge -add_delay -max 4000 $scan_outputs
    set_output_delay {*}$edge -add_delay -min 0 $scan_outputs
}
