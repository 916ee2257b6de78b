source [file join [file dirname [info script]] common.tcl]
open_stage pdn

# band edges from the placed macros
set block [ord::get_db_block]
set die [$block getDieArea]
set height [microns [$die yMax]]
set band_bottom 0.0
set band_top $height
set south_end [microns [$die xMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == 0} {
        set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
        set south_end [expr {min($south_end, [microns [$box xMin]])}]
    }
    if {[$box xMin] == 0 && [$box yMin] > 0} {
        set band_top [expr {min($band_top, [microns [$box yMin]])}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# streams, register port, core and register clocks and scan on the west edge, facing the bands
set margin $::env(PIN_MARGIN)
set west [port_names $::env(WEST_PORTS)]
set_io_pin_constraint -pin_names $west -region left:[expr {$band_bottom + $margin}]-[expr {$band_top - $margin}]

# AXI4 along the south edge west of row B, under and beside the cache
set south [port_names $::env(SOUTH_PORTS)]
set south_low $margin
set south_high [expr {$south_end - $margin}]
set_io_pin_constraint -pin_names $south -region bottom:$south_low-$south_high

# The pin layers of the south edge also carry supply straps, and a pin on a strap
# shorts to it. The span of every strap on those layers is excluded, with a clearance,
# whether or not it reaches the edge, because the pin's wire leaves along the strap's track.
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

# A layout that must keep another's pins (PIN_SOURCE, a DEF) takes each signal pin's
# shapes from there, so that pins and their order match exactly.
if {[info exists ::env(PIN_SOURCE)] && $::env(PIN_SOURCE) ne ""} {
    set tech [[ord::get_db] getTech]
    set handle [open $::env(PIN_SOURCE)]
    set inside 0
    set shapes [dict create]
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            set inside [string match "PINS *" $line]
            continue
        }
        if {[string match "END PINS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+) } $line -> name]} {
            set pin [dict create name $name boxes {}]
        } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            dict lappend pin boxes [list $layer $x1 $y1 $x2 $y2]
        } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
            if {$orient ne "N"} {
                error "pins: [dict get $pin name] in $::env(PIN_SOURCE) has orientation $orient"
            }
            dict set pin status $status
            dict set pin x $x
            dict set pin y $y
            dict set shapes [dict get $pin name] $pin
        }
    }
    close $handle
    set copied 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $shapes [string map {\\ ""} $name]]} {
            error "pins: $name has no pin in $::env(PIN_SOURCE)"
        }
        set pin [dict get $shapes [string map {\\ ""} $name]]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach box [dict get $pin boxes] {
            lassign $box layer x1 y1 x2 y2
            set x [dict get $pin x]
            set y [dict get $pin y]
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        }
        $bpin setPlacementStatus [dict get $pin status]
        incr copied
    }
    puts "pins: $copied signal pins copied from $::env(PIN_SOURCE)"
} else {
    place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) {*}$exclude_args
}

save_stage pins
