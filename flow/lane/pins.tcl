source [file join [file dirname [info script]] .. common.tcl]
open_stage pdn

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set layer [$tech findLayer $::env(LANE_PIN_LAYER)]
set pin_width [microns [$layer getWidth]]
set pin_depth [expr {3.5 * $pin_width}]

# Every pin is on the north edge, where the top's spine runs. Groups follow each other from
# west to east in the order of LANE_PIN_ORDER, each bus from bit 0 up, and the clock stands
# alone over the middle of the logic column. Lanes 1 and 3 are mirrored in the top, so their
# pins run from east to west.
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set groups {}
set taken {}
foreach pattern $::env(LANE_PIN_ORDER) {
    set members {}
    foreach name [lsort -dictionary $ports] {
        if {[string match $pattern [string map {\\ ""} $name]] && $name ni $taken} {
            lappend members $name
        }
    }
    if {![llength $members]} {
        error "pins: LANE_PIN_ORDER names $pattern, which matches no port"
    }
    lappend groups $members
    lappend taken {*}$members
}
set clock $::env(LANE_CLOCK_PORT)
lappend taken $clock
foreach name $ports {
    if {$name ni $taken} {
        error "pins: $name is in no group of LANE_PIN_ORDER"
    }
}

# tracks of the pin layer along the edge, clear of the supply straps on that layer
lassign [[$block findTrackGrid $layer] getGridX] first second
set pitch [microns [expr {$second - $first}]]
set origin [microns $first]
set clearance $::env(PIN_STRAP_CLEARANCE)
set spans {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                lappend spans [list [expr {[microns [$wire xMin]] - $clearance - $pin_width / 2}] \
                    [expr {[microns [$wire xMax]] + $clearance + $pin_width / 2}]]
            }
        }
    }
}
set margin $::env(PIN_MARGIN)
set tracks {}
for {set x [expr {$origin + ceil(($margin - $origin) / $pitch) * $pitch}]} {$x <= $width - $margin} {set x [expr {$x + $pitch}]} {
    set free 1
    foreach span $spans {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend tracks $x
    }
}

# the clock over the middle of the logic column, the groups spread over the rest with a gap
# between groups
set row_east 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(DELAY_MACRO)} {
        set row_east [expr {max($row_east, [microns [[$inst getBBox] xMax]])}]
    }
}
set column_middle [expr {($row_east + $width) / 2}]
set best 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {abs([lindex $tracks $index] - $column_middle) < abs([lindex $tracks $best] - $column_middle)} {
        set best $index
    }
}
set clock_x [lindex $tracks $best]
# two tracks on either side of the clock stay free of signal pins
set tracks [lreplace $tracks [expr {$best - 2}] [expr {$best + 2}]]
set gap $::env(LANE_PIN_GROUP_GAP)
set slots [expr {[llength $taken] - 1 + $gap * ([llength $groups] - 1)}]
if {[llength $tracks] < 2 * $slots} {
    error "pins: [llength $tracks] free tracks on the north edge for $slots slots"
}
set step [expr {double([llength $tracks] - 1) / ($slots - 1)}]
set placed [list [list $clock $clock_x]]
set slot 0
foreach members $groups {
    foreach name $members {
        lappend placed [list $name [lindex $tracks [expr {round($slot * $step)}]]]
        incr slot
    }
    incr slot $gap
}

foreach item $placed {
    lassign $item name x
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [dbu [expr {$x - $pin_width / 2}]] [dbu [expr {$height - $pin_depth}]] \
        [dbu [expr {$x + $pin_width / 2}]] [dbu $height]
    $bpin setPlacementStatus LOCKED
}

# the order for the top
file mkdir $out_root/pins
set listing [open $out_root/pins/pin_order.txt w]
puts $listing "# pin direction layer x_um (north edge, y = [format %.3f $height] um, lane in R0)"
foreach item [lsort -real -index 1 $placed] {
    lassign $item name x
    set bterm [$block findBTerm $name]
    puts $listing [format "%-20s %-6s %s %.3f" [string map {\\ ""} $name] [string tolower [$bterm getIoType]] \
        $::env(LANE_PIN_LAYER) $x]
}
close $listing
puts "pins: [llength $placed] pins on the north edge, [llength $tracks] free tracks, clock at [format %.3f $clock_x] um"

save_stage pins
