# clocks
# the tester's shift clock on the lane's clock port
create_clock -name clk_core -period 10000 [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# shift mode
# scan_en high selects every flop's scan data pin and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rvb_lane_common.tcl]

# hub and scan ports
source [file join [file dirname [info script]] rvb_lane_shift_ports.tcl]
