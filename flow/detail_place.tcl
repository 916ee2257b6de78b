source [file join [file dirname [info script]] common.tcl]
open_stage resize

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
set reports $out_root/detail_place
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Paths with less than the kit update's margin, by kind: macro where a macro pin lies on
# the path, wire where wires take over half of its delay, logic otherwise.
proc pin_place {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        return [list [$iterm getInst] $x $y]
    }
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list NULL [$box xCenter] [$box yCenter]]
}
set listing [open $reports/margin.txt w]
set short 0
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_MARGIN_PS) -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path_end points]
    set length 0
    set wire_delay 0.0
    set kind logic
    set last {}
    foreach point $points {
        set pin [get_property $point pin]
        lassign [pin_place $pin] inst x y
        set arrival [get_property $point arrival]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            set kind macro
        }
        if {[llength $last] && $inst ne [lindex $last 0]} {
            incr length [expr {abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])}]
            set wire_delay [expr {$wire_delay + $arrival - [lindex $last 3]}]
        }
        set last [list $inst $x $y $arrival]
    }
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {$kind eq "logic" && $wire_delay > 0.5 * $delay} {
        set kind wire
    }
    set length [microns $length]
    if {$length > $::env(ECO_WIRE_UM)} {
        incr short
    }
    puts $listing [format "%8.1f %-5s %7.1f um  %s -> %s" [get_property $path_end slack] $kind $length \
        [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
}
close $listing
puts "detail_place: $short endpoints with over $::env(ECO_WIRE_UM) um of wire have less than $::env(ECO_MARGIN_PS) ps of slack"

# threshold mix of the standard cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
dict for {vt count} $counts {
    puts [format "detail_place: %-2s %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

save_stage detail_place
