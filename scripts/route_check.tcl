source [file join [file dirname [info script]] .. flow common.tcl]

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [read_list $::env(TECH_DIR)/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs]] {
        read_liberty -corner $corner $lib
    }
}
read_db $out_root/detail_route/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $out_root/detail_route

# router violations, as the router wrote them
set violations 0
set handle [open $reports/drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
        incr violations
    }
}
close $handle

# signal nets with pins on two or more cells or ports, but no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# Shorts are counted by the router's check above, so extraction goes on past them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $reports/check.spef
read_spef -corner SS $reports/check.spef
read_spef -corner FF $reports/check.spef

# The timer also lists input ports that drive nothing (the unused bits of sin_data) and the scan
# data pins of chain heads, whose path scan_en = 0 cuts in this mode and the shift mode times.
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.txt
set unconstrained 0
set handle [open $reports/unconstrained.txt]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s+(\S+)} $line -> name]} {
        continue
    }
    if {[string match */SI $name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]] == 0} {
        continue
    }
    incr unconstrained
}
close $handle

report_checks -path_delay max -corner SS -group_path_count 5 > $reports/check_setup_paths.txt
report_checks -path_delay min -corner FF -group_path_count 5 > $reports/check_hold_paths.txt

set figures [open $reports/check.txt w]
puts $figures "route_drc $violations"
puts $figures "route_unrouted $unrouted"
puts $figures "route_unconstrained $unconstrained"
puts $figures "route_setup_ns [format %.4f [expr {[sta::worst_slack_cmd max] / 1e-9}]]"
puts $figures "route_hold_ns [format %.4f [expr {[sta::worst_slack_cmd min] / 1e-9}]]"
close $figures
