set block [ord::get_db_block]

proc lane_of {inst} {
    if {[regexp {(?:u_lane_|g_lane\\?\[)([0-9]+)} [$inst getName] -> lane]} {
        return $lane
    }
    return -1
}

proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# Moves the macro by less than one track pitch, down or up, until its signal pins
# lie on the tracks of their layer.
proc put_on_track {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            break
        }
    }
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set lines [[[ord::get_db_block] findTrackGrid [$shape getTechLayer]] getGridY]
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    set shift [expr {($center - $origin) % $step}]
    if {$direction eq "up" && $shift != 0} {
        set shift [expr {$shift - $step}]
    }
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - $shift}]
}

# macros by master and lane
set delay [dict create]
set microcode [dict create]
set cache {}
set by_name [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set by_name [$inst getName] $inst
    }
}
foreach name [lsort -dictionary [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    switch [[$inst getMaster] getName] \
        $::env(DELAY_MACRO) {dict lappend delay [lane_of $inst] $inst} \
        $::env(MICROCODE_MACRO) {dict lappend microcode [lane_of $inst] $inst} \
        $::env(CACHE_MACRO) {lappend cache $inst}
}
if {[lsort [dict keys $delay]] ne {0 1} || [llength $cache] != 4} {
    error "floorplan is drawn for 2 lanes of 6 delay and 2 microcode macros and 4 cache macros"
}
foreach lane {0 1} {
    if {[llength [dict get $delay $lane]] != 6 || [llength [dict get $microcode $lane]] != 2} {
        error "lane $lane has [llength [dict get $delay $lane]] delay and [llength [dict get $microcode $lane]] microcode macros"
    }
}

set delay_master [[lindex [dict get $delay 0] 0] getMaster]
set macro_width [microns [$delay_master getWidth]]
set macro_height [microns [$delay_master getHeight]]
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {3 * $pair_width}]

proc slot_x {start slot} {
    return [expr {$start + ($slot / 2) * $::pair_width + ($slot % 2) * ($::macro_width + $::channel)}]
}

# row A: lane 0, flush with the north edge and the west edge, clock ends down
set row_a_y [expr {$height - $macro_height}]
foreach inst [dict get $delay 0] slot {0 1 2 3 4 5} {
    place_at $inst [slot_x 0 $slot] $row_a_y [expr {$slot % 2 ? "MX" : "R180"}]
    put_on_track $inst down
    set row_a_y [expr {min($row_a_y, [microns [[$inst getBBox] yMin]])}]
}

# row B: lane 1, flush with the south edge and the east edge, clock ends up
set row_b_x [expr {$width - $row_width}]
set row_b_top $macro_height
foreach inst [dict get $delay 1] slot {0 1 2 3 4 5} {
    place_at $inst [slot_x $row_b_x $slot] 0 [expr {$slot % 2 ? "R0" : "MY"}]
    put_on_track $inst up
    set row_b_top [expr {max($row_b_top, [microns [[$inst getBBox] yMax]])}]
}
if {$row_width > $notch_x || $notch_y - $row_b_top < $::env(BAND_HEIGHT)} {
    error "rows of delay macros do not fit the outline: row width $row_width, notch at $notch_x, $notch_y"
}

# microcode: back to back under the middle of each lane's row, pins facing the channel mouths
# Every macro carries a full obstruction on M1 to M4, and a microcode pair is narrower
# than the delay pair above it, so abutting them leaves obstruction corners closer than
# the spacing rules allow. The pair therefore stands one gap away from its row.
set gap $::env(MACRO_GAP)
set microcode_master [[lindex [dict get $microcode 0] 0] getMaster]
set microcode_width [microns [$microcode_master getWidth]]
set microcode_height [microns [$microcode_master getHeight]]
lassign [dict get $microcode 0] left right
set center [slot_x 0 4]
set y [expr {$row_a_y - $gap - $microcode_height}]
place_at $left [expr {$center - $microcode_width}] $y MX
put_on_track $left down
place_at $right $center $y R180
put_on_track $right down
lassign [dict get $microcode 1] left right
set center [slot_x $row_b_x 2]
set y [expr {$row_b_top + $gap}]
place_at $left [expr {$center - $microcode_width}] $y R0
put_on_track $left up
place_at $right $center $y MY
put_on_track $right up

# line cache: two back-to-back pairs west of row B, pins facing out and across a channel
# The pairs stand above a strip along the south edge, which holds the AXI4 pins and
# port registers, so that the pins spread over the whole edge west of row B.
set cache_width [microns [[[lindex $cache 0] getMaster] getWidth]]
set cache_height [microns [[[lindex $cache 0] getMaster] getHeight]]
set cache_start [expr {$row_b_x - $::env(CACHE_OFFSET) - 4 * $cache_width - $channel}]
set cache_bottom $::env(CACHE_LIFT)
set x $cache_start
foreach inst $cache orient {R0 MY R0 MY} {
    place_at $inst $x $cache_bottom $orient
    put_on_track $inst up
    set x [expr {$x + $cache_width + ($orient eq "MY" ? $channel : 0)}]
}
set cache_bottom [microns [[[lindex $cache 0] getBBox] yMin]]
if {$cache_start < $::env(AXI_EDGE) + 2 * $::env(PIN_MARGIN)} {
    error "the cache leaves [format %.1f $cache_start] um west of it for the AXI4 master"
}
if {$cache_bottom < $::env(MIN_STRIP)} {
    error "the strip under the cache is [format %.1f $cache_bottom] um high"
}

# channels, and the strip between row A and the notch, each kept open only near the band
set depth $::env(CHANNEL_OPEN_DEPTH)
set keep_outs {}
foreach pair {0 1 2} {
    set x1 [expr {[slot_x 0 [expr {2 * $pair}]] + $macro_width}]
    lappend keep_outs [list $x1 [expr {$row_a_y + $depth}] [expr {$x1 + $channel}] $height]
    set x1 [expr {[slot_x $row_b_x [expr {2 * $pair}]] + $macro_width}]
    lappend keep_outs [list $x1 0 [expr {$x1 + $channel}] [expr {$row_b_top - $depth}]]
}
set x1 [expr {$cache_start + 2 * $cache_width}]
lappend keep_outs [list $x1 $cache_bottom [expr {$x1 + $channel}] [expr {$cache_bottom + $cache_height - $depth}]]
lappend keep_outs [list $row_width [expr {$row_a_y + $depth}] $notch_x $height]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-60s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    }
}
