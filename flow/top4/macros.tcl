# Places a macro on track, and returns its box in microns.
proc place_on_track {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# lanes: side by side on the south edge, the central channel between lanes 1 and 2
# Lanes 1 and 3 are mirrored, so that lanes 0 and 1, and lanes 2 and 3, turn the same
# side to each other.
set lane_x [list $core_margin [expr {$core_margin + $lane_width + $gap}] \
    [expr {$core_margin + 2 * $lane_width + $gap + $channel}] [expr {$width - $core_margin - $::env(LANE_SNAP) - $lane_width}]]
set lane_boxes {}
foreach inst $lanes x $lane_x orient {R0 MY R0 MY} {
    set box [place_on_track $inst $x $core_margin $orient]
    lassign $box x1 y1 x2 y2
    if {$x1 < $core_margin - 0.0005 || $x2 > $width - $core_margin + 0.0005} {
        error "lane [$inst getName] on track at $box leaves the core"
    }
    lappend lane_boxes $box
}
foreach left [lrange $lane_boxes 0 end-1] right [lrange $lane_boxes 1 end] {
    if {[lindex $right 0] - [lindex $left 2] < $::env(MACRO_GAP) - 0.0005} {
        error "lanes at $left and $right stand closer than $::env(MACRO_GAP) um"
    }
}
set channel_x1 [lindex $lane_boxes 1 2]
set channel_x2 [lindex $lane_boxes 2 0]
set lane_top [tcl::mathfunc::max {*}[lmap box $lane_boxes {lindex $box 3}]]
if {$notch_y - $lane_top < $::env(SPINE_HEIGHT) - 0.001} {
    error "the spine is [format %.2f [expr {$notch_y - $lane_top}]] um high"
}

# line cache: two back-to-back pairs in the arm, above the spine and over the central
# channel, turned so that their clock and address ends face the spine
# The east end stays a tapped strip away from the notch, since the east pins face it.
set cache_width [microns [[[lindex $cache 0] getMaster] getWidth]]
set cache_height [microns [[[lindex $cache 0] getMaster] getHeight]]
set cache_channel $::env(MACRO_CHANNEL)
set cache_block [expr {4 * $cache_width + $cache_channel}]
set cache_start [expr {($channel_x1 + $channel_x2 - $cache_block) / 2}]
set cache_start [expr {min($cache_start, $notch_x - $::env(CACHE_EAST_ROOM) - $cache_block)}]
set cache_bottom [expr {$notch_y + $::env(CACHE_LIFT)}]
set x $cache_start
set cache_boxes {}
foreach inst $cache orient {MX R180 MX R180} {
    lappend cache_boxes [place_on_track $inst $x $cache_bottom $orient]
    set x [expr {$x + $cache_width + ($orient eq "R180" ? $cache_channel : 0)}]
}
set cache_bottom [lindex $cache_boxes 0 1]
set cache_top [lindex $cache_boxes 0 3]

# the cache channel, kept open only near the spine
set keep_outs [list [list [lindex $cache_boxes 1 2] [expr {$cache_bottom + $::env(CHANNEL_OPEN_DEPTH)}] \
    [lindex $cache_boxes 2 0] $cache_top]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-40s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    }
}
puts [format "floorplan: central channel %.3f to %.3f um, spine %.3f to %.3f um" $channel_x1 $channel_x2 $lane_top $notch_y]
