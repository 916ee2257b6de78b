source [file join [file dirname [info script]] .. flow common.tcl]

# the routed stage by default; the kit update's ECO gives its own stage, libraries and rules
set stage detail_route
set libraries $::env(LIBRARY_DIR)
set rules $::env(RCX_RULES)
if {[info exists ::env(ROUTE_CHECK_STAGE)]} {
    set stage $::env(ROUTE_CHECK_STAGE)
    set libraries $::env(ROUTE_CHECK_LIBRARIES)
    set rules $::env(ROUTE_CHECK_RULES)
}

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [read_list $libraries/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs] [block_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $out_root/$stage/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports $out_root/$stage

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

# supply pins of cells and macros that no supply net reaches
set supply_open 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
            incr supply_open
        }
    }
}

# macros that are not fixed, reach past the die, or overlap another macro
set block [ord::get_db_block]
set die [$block getDieArea]
# the die is an L whose notch takes the northeast corner of its box, or a rectangle
if {[info exists ::env(FLOORPLAN_SHAPE)] && $::env(FLOORPLAN_SHAPE) eq "rectangle"} {
    set notch_x [$die xMax]
    set notch_y [$die yMax]
} else {
    lassign [notch_corner] notch_x notch_y
    set notch_x [dbu $notch_x]
    set notch_y [dbu $notch_y]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macro_illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"
            && [$inst getPlacementStatus] ne "COVER"} {
        incr macro_illegal
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr macro_illegal
        continue
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        incr macro_illegal
        continue
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            incr macro_illegal
            break
        }
    }
}

# Shorts are counted by the router's check above, so extraction goes on past them.
extract_parasitics -ext_model_file $rules -allow_connection_faults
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
    # the same heads inside a hardened block, whose own view has them cut in this mode too
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [string match $::env(SCAN_IN)* [get_property $pin lib_pin_name]]
            && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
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
puts $figures "route_supply_open $supply_open"
puts $figures "route_macro_illegal $macro_illegal"
puts $figures "route_setup_ns [format %.4f [expr {[sta::worst_slack_cmd max] / 1e-9}]]"
puts $figures "route_hold_ns [format %.4f [expr {[sta::worst_slack_cmd min] / 1e-9}]]"
close $figures
