# clocks
# The lane's clock port carries the core clock from the top's tree.
create_clock -name clk_core -period 868 [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode
# scan_en low selects every flop's functional data pin and opens no clock gate for test.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rvb_lane_common.tcl]

# hub ports
source [file join [file dirname [info script]] rvb_lane_func_ports.tcl]

# scan ports
# In this mode the scan ports are tester pins that carry no functional data. Until the chains are
# stitched in the layout, scan_in drives nothing and scan_out is tied low, and these bounds would
# match no path.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet scan_in*] -filter "direction == input"]
if {[llength $scan_loads]} {
    # The top bounds every scan port by one period (868 ps) without clock latency. Its wire from
    # lane 3 to the west edge took 258 ps at SS, so 280 ps are kept for it. The lane's timing model
    # adds the lane's own insertion delay (up to 343 ps at SS) to the arc into scan_out, so 345 ps
    # are kept for that too, which leaves scan_out 868 - 280 - 345 = 243 ps. On the arc from scan_in
    # the model subtracts the insertion, and flat timing ignores it, so scan_in keeps 868 - 280 ps.
    set scan_in_share 580
    set scan_out_share 240

    # scan_in reaches only scan data pins, which scan_en = 0 deselects
    set_max_delay -ignore_clock_latency $scan_in_share -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    # scan_out carries a chain's last flop to the tester, which reads it in shift mode alone
    set_max_delay -ignore_clock_latency $scan_out_share -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}
