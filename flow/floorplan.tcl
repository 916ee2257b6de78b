source [file join [file dirname [info script]] common.tcl]

# design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# measured areas
set block [ord::get_db_block]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline: the south edge carries row B, the cache and the AXI4 pins, which sets W,
# and H follows from the area
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set delay_width [microns [[[ord::get_db] findMaster $::env(DELAY_MACRO)] getWidth]]
set cache_width [microns [[[ord::get_db] findMaster $::env(CACHE_MACRO)] getWidth]]
set channel $::env(MACRO_CHANNEL)
set south_edge [expr {6 * $delay_width + 3 * $channel + $::env(CACHE_OFFSET) + 4 * $cache_width + $channel \
    + $::env(AXI_EDGE) + 2 * $::env(PIN_MARGIN)}]
set notch_share [expr {$::env(NOTCH_WIDTH_SHARE) * $::env(NOTCH_HEIGHT_SHARE)}]
set l_area [expr {($macro_area + $cell_area) / $::env(CORE_UTILIZATION)}]
set width [expr {ceil($south_edge / $site_width) * $site_width}]
set height [expr {$l_area / (1.0 - $notch_share) / $width}]
set height [expr {ceil($height / $row_height) * $row_height}]
# From the RTL freeze on, the outline is frozen: the height no longer follows the netlist's area.
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
    set height [expr {round($::env(DIE_HEIGHT) / $row_height) * $row_height}]
}
set notch_x [expr {round((1.0 - $::env(NOTCH_WIDTH_SHARE)) * $width / $site_width) * $site_width}]
set notch_y [expr {round((1.0 - $::env(NOTCH_HEIGHT_SHARE)) * $height / $row_height) * $row_height}]
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]

# The rows stop short of the die edge, because the rails on the outer rows and
# their via stacks are centered on the row edge and would reach outside the die.
# Macros still stand flush with the die edge.
set core_margin $::env(CORE_MARGIN)
set core_right [expr {$width - $core_margin}]
set core_top [expr {$height - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
set core [list $core_margin $core_margin $core_right $core_margin $core_right $core_notch_y $core_notch_x $core_notch_y \
    $core_notch_x $core_top $core_margin $core_top]
initialize_floorplan -die_area $outline -core_area $core -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
file mkdir $out_root/floorplan
set report [open $out_root/floorplan/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "box_um %.3f %.3f" $width $height]
puts $report [format "notch_corner_um %.3f %.3f" $notch_x $notch_y]
puts $report [format "l_area_um2 %.1f" $l_area]
puts $report [format "utilization %.4f" [expr {($macro_area + $cell_area) / $l_area}]]
close $report

source [file join [file dirname [info script]] macros.tcl]

# keep-outs: channels beyond their open depth
foreach box $keep_outs {
    keep_out {*}$box
}

# keep-outs: strips narrower than a tapped row between macros, or between a macro and the edge
set edges [list \
    [list x 0 0 $height] \
    [list y 0 0 $width] \
    [list x $width 0 $notch_y] \
    [list y $notch_y $notch_x $width] \
    [list x $notch_x $notch_y $height] \
    [list y $height 0 $notch_x]]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set strip [expr {$::env(MIN_STRIP) - 0.001}]
foreach a $boxes {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $boxes {
        lassign $b bx1 by1 bx2 by2
        set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
        set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        if {$bx1 > $ax2 && $bx1 - $ax2 < $strip && $overlap_y > 0} {
            keep_out $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]
        }
        if {$by1 > $ay2 && $by1 - $ay2 < $strip && $overlap_x > 0} {
            keep_out [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1
        }
    }
    foreach edge $edges {
        lassign $edge axis position low high
        if {$axis eq "x"} {
            set gap [expr {min(abs($ax1 - $position), abs($ax2 - $position))}]
            if {$gap > 0.001 && $gap < $strip && $ay2 > $low && $ay1 < $high} {
                if {$position <= $ax1} {
                    keep_out $position [expr {max($ay1, $low)}] $ax1 [expr {min($ay2, $high)}]
                } else {
                    keep_out $ax2 [expr {max($ay1, $low)}] $position [expr {min($ay2, $high)}]
                }
            }
        } else {
            set gap [expr {min(abs($ay1 - $position), abs($ay2 - $position))}]
            if {$gap > 0.001 && $gap < $strip && $ax2 > $low && $ax1 < $high} {
                if {$position <= $ay1} {
                    keep_out [expr {max($ax1, $low)}] $position [expr {min($ax2, $high)}] $ay1
                } else {
                    keep_out [expr {max($ax1, $low)}] $ay2 [expr {min($ax2, $high)}] $position
                }
            }
        }
    }
}

# The grid drops the rail that lies on the notch's south edge, which would leave
# the row below it without supply, so that row is not used.
keep_out $core_notch_x [expr {$core_notch_y - $row_height}] $core_right $core_notch_y

# taps and end caps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

save_stage floorplan
