source [file join [file dirname [info script]] common.tcl]
set started [clock milliseconds]

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [read_list $::env(LIBRARY_DIR)/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs] [block_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $out_root/cts_repair/$design.odb

# The functional SDC leaves the scan ports without hold checks, so the paths from
# scan_in to the first flop of each chain are repaired here, on the shift constraints.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(LAYER_RC)
set_dont_use [read_list $::env(DONT_USE_LIST)]
unset_dont_use [get_lib_cells */SDFH*]
set_propagated_clock [all_clocks]

# No later stage repairs the scan inputs, since the functional constraints cut their hold.
# In the first whole sign-off run, routing had moved a chain head's clock against the
# inputs' reference by enough to leave scan_in[23] 1.5 ps short at every corner, so their
# hold is repaired here with SCAN_IN_HOLD_MARGIN_PS more, by an earlier minimum arrival.
set first 0
foreach {clock chains} $::env(SCAN_DOMAIN_CHAINS) {
    # A level whose clock port is named otherwise than its clock pairs the two in SCAN_CLOCK_NAMES.
    if {[info exists ::env(SCAN_CLOCK_NAMES)] && [dict exists $::env(SCAN_CLOCK_NAMES) $clock]} {
        set clock [dict get $::env(SCAN_CLOCK_NAMES) $clock]
    }
    set scan_inputs {}
    for {set index $first} {$index < $first + $chains} {incr index} {
        lappend scan_inputs "$::env(SCAN_IN)\[$index\]"
    }
    set_input_delay {*}[at_mean_arrival $clock] -min -$::env(SCAN_IN_HOLD_MARGIN_PS) [get_ports $scan_inputs]
    incr first $chains
}

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

set reports $out_root/shift_repair
file mkdir $reports
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_before.txt

repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
buffer_bare_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_tns -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/hold.txt

save_stage shift_repair
puts [format "shift_repair: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
