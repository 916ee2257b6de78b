source [file join [file dirname [info script]] common.tcl]
set started [clock milliseconds]

read_libraries
read_db $out_root/global_route/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set reports $out_root/detail_route
file mkdir $reports
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# antennas
if {[check_antennas -report_file $reports/antenna.txt] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    check_antennas -report_file $reports/antenna.txt
}

save_stage detail_route
puts [format "detail_route: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
