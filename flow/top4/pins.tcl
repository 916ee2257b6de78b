source [file join [file dirname [info script]] .. common.tcl]
open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set height [microns [$die yMax]]

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# lanes from west to east, and the central channel between the second and the third
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
        set box [$inst getBBox]
        lappend lane_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set lane_boxes [lsort -real -index 0 $lane_boxes]
set channel_x1 [lindex $lane_boxes 1 2]
set channel_x2 [lindex $lane_boxes 2 0]
set lane_top [tcl::mathfunc::max {*}[lmap box $lane_boxes {lindex $box 3}]]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# streams, register port, core and register clocks and scan on the west edge of the spine and the arm
set margin $::env(PIN_MARGIN)
set west [port_names $::env(WEST_PORTS)]
set_io_pin_constraint -pin_names $west -region left:[expr {$lane_top + $margin}]-[expr {$height - $margin}]

# AXI4 at the foot of the central channel
set south [port_names $::env(SOUTH_PORTS)]
set south_low [expr {$channel_x1 + $::env(AXI_PIN_MARGIN)}]
set south_high [expr {$channel_x2 - $::env(AXI_PIN_MARGIN)}]
set_io_pin_constraint -pin_names $south -region bottom:$south_low-$south_high

# A pin on a strap of its layer shorts to it, so the span of every such strap, with a
# clearance, is kept free of pins, whether or not it reaches the edge, because the pin's
# wire leaves along the strap's track.
set clearance $::env(PIN_STRAP_CLEARANCE)
set spans {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [lsearch $::env(PIN_LAYER_VERTICAL) [[$wire getTechLayer] getName]] < 0} {
                continue
            }
            set low [expr {[microns [$wire xMin]] - $clearance}]
            set high [expr {[microns [$wire xMax]] + $clearance}]
            if {$high > $south_low && $low < $south_high} {
                lappend spans [list $low $high]
            }
        }
    }
}
set excluded {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $excluded] && $low <= [lindex $excluded end 1]} {
        lset excluded end 1 [expr {max([lindex $excluded end 1], $high)}]
    } else {
        lappend excluded [list $low $high]
    }
}
set exclude_args {}
foreach span $excluded {
    lappend exclude_args -exclude [format "bottom:%.3f-%.3f" {*}$span]
}
puts "pins: [llength $excluded] strap spans excluded from the south edge"

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) {*}$exclude_args

# AXI4 port registers at the foot of the central channel
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]
source [file join [file dirname [info script]] port_region.tcl]

save_stage pins
