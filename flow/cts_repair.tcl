source [file join [file dirname [info script]] common.tcl]
set started [clock milliseconds]

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [read_list $::env(LIBRARY_DIR)/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs] [block_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $out_root/cts/$design.odb

# Port delays count from the mean clock arrival at the registers, which the SDC
# finds only once it knows that the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The functional SDC holds scan_en low, which would leave the shift paths from each QN
# to the next SI without hold repair. It is freed here, and the modes' own SDCs hold
# it again at sign-off.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

# Hold at the SRAM inputs lost up to 17 ps between the global and the detailed
# routes, more than anywhere else, so the macro clock pins carry a wider hold
# uncertainty while repairing.
set macro_clocks [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "is_register_clock == 1"]
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY_PS) $macro_clocks

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

set reports $out_root/cts_repair
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_before.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_before.txt
report_worst_slack -max
report_worst_slack -min

# setup first, then hold, which may use the setup slack left
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
buffer_bare_ports

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/hold.txt

# threshold mix of the standard cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
dict for {vt count} $counts {
    puts [format "cts_repair: %-2s %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

save_stage cts_repair
puts [format "cts_repair: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
