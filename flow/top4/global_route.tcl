# Global route of the four-lane top. It follows the released stage (flow/global_route.tcl),
# which stays as it is for the frozen layouts, with one change: the slew repair runs with the
# ports that the functional constraints hold at 0 (REPAIR_FREE_PORTS) free, as the placement
# repair does. test_mode feeds the reset synchronizers' bypass gates across the arm, and held
# at 0 it leaves those nets' slew unseen and unrepaired (top-whole-2, 10 pins over the limit
# at the slow corner). The setup and hold repairs then run with test_mode held again, since
# the bypass is no functional path.
source [file join [file dirname [info script]] .. common.tcl]
set started [clock milliseconds]

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [read_list $::env(LIBRARY_DIR)/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs] [block_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $out_root/shift_repair/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# scan_en is freed for the whole stage, as in the released stage, so that the shift paths
# get hold repair; the other held ports only for the slew repair
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set held_ports [get_ports [lsearch -all -inline -not -exact $::env(REPAIR_FREE_PORTS) $::env(SCAN_ENABLE)]]

set macro_clocks [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "is_register_clock == 1"]
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY_PS) $macro_clocks

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)

set reports $out_root/global_route
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# repair on the global routes
global_route -start_incremental
unset_case_analysis $held_ports
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
set_case_analysis 0 $held_ports
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
buffer_bare_ports
detailed_placement
global_route -end_incremental

if {[check_antennas -report_file $reports/antenna.txt] > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $reports/antenna.txt
}

estimate_parasitics -global_routing
check_placement -verbose
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/hold.txt
# the electrical report with the held ports free, as sign-off reads slew
unset_case_analysis $held_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
set_case_analysis 0 $held_ports

save_stage global_route
puts [format "global_route: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
