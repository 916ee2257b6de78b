set block [ord::get_db_block]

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

# macros by master, in bank order
set delay {}
set microcode {}
set by_name [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set by_name [$inst getName] $inst
    }
}
foreach name [lsort -dictionary [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    switch [[$inst getMaster] getName] \
        $::env(DELAY_MACRO) {lappend delay $inst} \
        $::env(MICROCODE_MACRO) {lappend microcode $inst} \
        default {error "the lane holds no macro [[$inst getMaster] getName] ([$inst getName])"}
}
if {[llength $delay] != 6 || [llength $microcode] != 2} {
    error "the lane is drawn for 6 delay and 2 microcode macros, not [llength $delay] and [llength $microcode]"
}

# Each row is a facing pair across a channel and a single backed onto the pair, whose pins
# face the logic column. Rows are turned so that the clock and address ends face the band.
set slots [list 0 [expr {$delay_width + $channel}] [expr {2 * $delay_width + $channel}]]

# south row: banks 0 to 2, clock ends up
set south_top $delay_height
foreach inst [lrange $delay 0 2] x $slots orient {MY R0 MY} {
    place_at $inst $x 0 $orient
    put_on_track $inst up
    set south_top [expr {max($south_top, [microns [[$inst getBBox] yMax]])}]
}

# north row: banks 3 to 5, flush with the north edge, clock ends down
set north_bottom [expr {$height - $delay_height}]
foreach inst [lrange $delay 3 5] x $slots orient {R180 MX R180} {
    place_at $inst $x [expr {$height - $delay_height}] $orient
    put_on_track $inst down
    set north_bottom [expr {min($north_bottom, [microns [[$inst getBBox] yMin]])}]
}

# microcode: flush with the east edge on either side of the band, pins facing west and
# clock ends facing the band
set microcode_x [expr {$width - $microcode_width}]
lassign $microcode lower upper
place_at $lower $microcode_x [expr {$south_top - $microcode_height}] R0
put_on_track $lower up
place_at $upper $microcode_x $north_bottom MX
put_on_track $upper down
set microcode_bottom [microns [[$lower getBBox] yMin]]
set microcode_top [microns [[$upper getBBox] yMax]]

# channels, each kept open only near the band
set channel_x [expr {$delay_width}]
set keep_outs [list \
    [list $channel_x 0 [expr {$channel_x + $channel}] [expr {$south_top - $depth}]] \
    [list $channel_x [expr {$north_bottom + $depth}] [expr {$channel_x + $channel}] $height]]

# the strip between the single macros and the microcode, where it is too narrow for a tapped row
if {$microcode_x - $row_width < $min_strip + 2 * $halo} {
    lappend keep_outs [list $row_width $microcode_bottom $microcode_x $south_top]
    lappend keep_outs [list $row_width $north_bottom $microcode_x $microcode_top]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-50s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    }
}
