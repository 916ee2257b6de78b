source [file join [file dirname [info script]] common.tcl]
open_stage scan_swap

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

# AXI4 on the south edge, west of the cache
set south [port_names $::env(SOUTH_PORTS)]
set_io_pin_constraint -pin_names $south -region bottom:$margin-[expr {$south_end - $margin}]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

save_stage pins
