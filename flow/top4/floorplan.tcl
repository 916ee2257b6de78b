source [file join [file dirname [info script]] .. common.tcl]

# design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set lane_master [$db findMaster $::env(LANE_MASTER)]

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# contents of the hub, from its netlist
set hub_cells 0.0
set hub_macros 0.0
set lanes {}
set cache {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $lane_master} {
        lappend lanes $inst
    } elseif {[$master isBlock]} {
        set hub_macros [expr {$hub_macros + [master_area $master]}]
        if {[$master getName] eq $::env(CACHE_MACRO)} {
            lappend cache $inst
        }
    } else {
        set hub_cells [expr {$hub_cells + [master_area $master]}]
    }
}
proc by_name {insts} {
    set named [lmap inst $insts {list [$inst getName] $inst}]
    return [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
}
set lanes [by_name $lanes]
set cache [by_name $cache]
if {[llength $lanes] != 4 || [llength $cache] != 4} {
    error "floorplan is drawn for 4 lanes and 4 cache macros, not [llength $lanes] and [llength $cache]"
}

# contents of a lane, from its own synthesized netlist
set lane_cells 0.0
set lane_macros 0.0
set handle [open $::env(LANE_NETLIST)]
while {[gets $handle line] >= 0} {
    if {![regexp {^  ([A-Za-z]\w*) \\?\S+ +\(} $line -> name]} {
        continue
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "the lane netlist uses $name, which no LEF defines"
    }
    if {[$master isBlock]} {
        set lane_macros [expr {$lane_macros + [master_area $master]}]
    } else {
        set lane_cells [expr {$lane_cells + [master_area $master]}]
    }
}
close $handle

set macro_area [expr {$hub_macros + 4 * $lane_macros}]
set cell_area [expr {$hub_cells + 4 * $lane_cells}]
set l_area [expr {($macro_area + $cell_area) / $::env(CORE_UTILIZATION)}]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# central channel: tapped rows need MIN_STRIP, and the AXI4 pins at its foot need a pin on
# every second track of each vertical pin layer, of the tracks that the straps leave
set tech [$db getTech]
set south_pins 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(SOUTH_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            incr south_pins
            break
        }
    }
}
set pins_per_um 0.0
foreach layer $::env(PIN_LAYER_VERTICAL) {
    set pitch [microns [[$tech findLayer $layer] getPitchX]]
    set pins_per_um [expr {$pins_per_um + $::env(PIN_TRACK_SHARE) / (2 * $pitch)}]
}
set pin_span [expr {$south_pins / $pins_per_um + 2 * $::env(AXI_PIN_MARGIN)}]
set channel [expr {max($::env(CENTRAL_CHANNEL), $::env(MIN_STRIP), $pin_span)}]
set channel [expr {ceil($channel / $site_width) * $site_width}]

# outline: four lanes side by side set W, and H gives the L its area, unless the lanes
# and the spine need a taller base
# The lanes stand inside the core, one core margin from the die edge, because macros
# are placed on track only inside it, and the east end keeps room for the track snap.
set gap $::env(LANE_GAP)
set core_margin $::env(CORE_MARGIN)
set width [expr {4 * $lane_width + 2 * $gap + $channel + 2 * $core_margin + $::env(LANE_SNAP)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set notch_share [expr {$::env(NOTCH_WIDTH_SHARE) * $::env(NOTCH_HEIGHT_SHARE)}]
set area_height [expr {$l_area / (1.0 - $notch_share) / $width}]
set base_height [expr {($core_margin + $lane_height + $::env(SPINE_HEIGHT)) / (1.0 - $::env(NOTCH_HEIGHT_SHARE))}]
set height [expr {max($area_height, $base_height)}]
set height [expr {ceil($height / $row_height) * $row_height}]
set notch_x [expr {round((1.0 - $::env(NOTCH_WIDTH_SHARE)) * $width / $site_width) * $site_width}]
set notch_y [expr {round((1.0 - $::env(NOTCH_HEIGHT_SHARE)) * $height / $row_height) * $row_height}]
# the notch corner is rounded to a row, which may take a little of the spine
while {$notch_y < $core_margin + $lane_height + $::env(SPINE_HEIGHT)} {
    set height [expr {$height + $row_height}]
    set notch_y [expr {round((1.0 - $::env(NOTCH_HEIGHT_SHARE)) * $height / $row_height) * $row_height}]
}
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]

# rows stop one margin inside the die, as in the released outline
set core_right [expr {$width - $core_margin}]
set core_top [expr {$height - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
set core [list $core_margin $core_margin $core_right $core_margin $core_right $core_notch_y $core_notch_x $core_notch_y \
    $core_notch_x $core_top $core_margin $core_top]
initialize_floorplan -die_area $outline -core_area $core -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set utilization [expr {($macro_area + $cell_area) / $l_area}]
file mkdir $out_root/floorplan
set report [open $out_root/floorplan/outline.txt w]
puts $report [format "hub_cell_area_um2 %.1f" $hub_cells]
puts $report [format "hub_macro_area_um2 %.1f" $hub_macros]
puts $report [format "lane_cell_area_um2 %.1f" $lane_cells]
puts $report [format "lane_macro_area_um2 %.1f" $lane_macros]
puts $report [format "lane_outline_um %.3f %.3f" $lane_width $lane_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "south_pins %d" $south_pins]
puts $report [format "south_pins_per_um %.2f" $pins_per_um]
puts $report [format "channel_um %.3f" $channel]
puts $report [format "height_for_area_um %.3f" $area_height]
puts $report [format "height_for_lanes_um %.3f" $base_height]
puts $report [format "box_um %.3f %.3f" $width $height]
puts $report [format "notch_corner_um %.3f %.3f" $notch_x $notch_y]
puts $report [format "spine_um %.3f" [expr {$notch_y - $lane_height}]]
puts $report [format "l_area_um2 %.1f" $l_area]
puts $report [format "utilization %.4f" $utilization]
close $report
puts [format "floorplan: contents %.0f um2 (hub cells %.0f, hub macros %.0f, 4 lanes of %.0f cells and %.0f macros)" \
    [expr {$macro_area + $cell_area}] $hub_cells $hub_macros $lane_cells $lane_macros]
puts [format "floorplan: channel %.2f um for %d pins at %.1f a um; H %.2f um for the area, %.2f for lanes and spine" \
    $channel $south_pins $pins_per_um $area_height $base_height]
puts [format "floorplan: box %.3f x %.3f um, notch corner %.3f %.3f, utilization %.4f" $width $height $notch_x $notch_y $utilization]

source [file join [file dirname [info script]] macros.tcl]

# keep-outs: the cache channel beyond its open depth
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
        if {$bx1 >= $ax2 && $bx1 - $ax2 < $strip && $overlap_y > 0} {
            keep_out $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]
        }
        if {$by1 >= $ay2 && $by1 - $ay2 < $strip && $overlap_x > 0} {
            keep_out [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1
        }
    }
    foreach edge $edges {
        lassign $edge axis position low high
        if {$axis eq "x"} {
            set gap_to_edge [expr {min(abs($ax1 - $position), abs($ax2 - $position))}]
            if {$gap_to_edge > 0.001 && $gap_to_edge < $strip && $ay2 > $low && $ay1 < $high} {
                if {$position <= $ax1} {
                    keep_out $position [expr {max($ay1, $low)}] $ax1 [expr {min($ay2, $high)}]
                } else {
                    keep_out $ax2 [expr {max($ay1, $low)}] $position [expr {min($ay2, $high)}]
                }
            }
        } else {
            set gap_to_edge [expr {min(abs($ay1 - $position), abs($ay2 - $position))}]
            if {$gap_to_edge > 0.001 && $gap_to_edge < $strip && $ax2 > $low && $ax1 < $high} {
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
