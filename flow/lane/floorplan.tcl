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

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set delay_master [[ord::get_db] findMaster $::env(DELAY_MACRO)]
set delay_width [microns [$delay_master getWidth]]
set delay_height [microns [$delay_master getHeight]]
set microcode_master [[ord::get_db] findMaster $::env(MICROCODE_MACRO)]
set microcode_width [microns [$microcode_master getWidth]]
set microcode_height [microns [$microcode_master getHeight]]
set channel $::env(MACRO_CHANNEL)
set band $::env(LANE_BAND_HEIGHT)
set halo $::env(MACRO_HALO)
set depth $::env(CHANNEL_OPEN_DEPTH)
set min_strip $::env(MIN_STRIP)

# outline: two rows of three delay macros with the band between them set the height, and the
# logic column east of the rows is the narrowest that holds the placed cells at the density
set row_width [expr {3 * $delay_width + $channel}]
set height [expr {ceil((2 * $delay_height + $band) / $row_height) * $row_height}]
set placed_area [expr {$cell_area * $::env(LANE_PLACED_GROWTH)}]
set needed [expr {$placed_area / $::env(LANE_CELL_DENSITY)}]
set open [expr {$band * $row_width + 2 * $channel * $depth - 2 * $halo * $row_width}]
set column [expr {ceil($microcode_width / $site_width) * $site_width}]
while 1 {
    set strip [expr {$column - $microcode_width}]
    set usable [expr {$open + $column * $height - 2 * $microcode_width * $microcode_height \
        - $halo * (2 * $delay_height + 4 * $microcode_height)}]
    if {$strip < $min_strip + 2 * $halo} {
        set usable [expr {$usable - $strip * 2 * $microcode_height}]
    }
    if {$usable >= $needed} {
        break
    }
    set column [expr {$column + $site_width}]
}
set width [expr {ceil(($row_width + $column) / $site_width) * $site_width}]
set outline [list 0 0 $width $height]

set lines [list \
    [format "cell_area_um2 %.1f (synthesized)" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "placed_area_um2 %.1f (x %.2f for scan, taps, repair and the tree)" $placed_area $::env(LANE_PLACED_GROWTH)] \
    [format "needed_um2 %.1f (at %.2f cell density)" $needed $::env(LANE_CELL_DENSITY)] \
    [format "height_um %.3f (2 x %.2f macro + %.1f band, on rows)" $height $delay_height $band] \
    [format "row_width_um %.3f (3 x %.2f macro + %.1f channel)" $row_width $delay_width $channel] \
    [format "open_um2 %.1f (band and channel mouths beside the rows)" $open] \
    [format "column_um %.3f (usable %.1f um2, strip beside the microcode %.2f um)" $column $usable $strip] \
    [format "box_um %.3f %.3f" $width $height] \
    [format "utilization %.4f (cells and macros over the box)" [expr {($macro_area + $cell_area) / ($width * $height)}]] \
    [format "cell_density %.4f (placed cells over the usable area)" [expr {$placed_area / $usable}]]]
file mkdir $out_root/floorplan
set report [open $out_root/floorplan/outline.txt w]
foreach line $lines {
    puts $report $line
    puts "floorplan: $line"
}
close $report

# The rows stop short of the die edge, because the rails on the outer rows and their via
# stacks are centered on the row edge and would reach outside the die.
set core_margin $::env(CORE_MARGIN)
set core [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
initialize_floorplan -die_area $outline -core_area $core -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source [file join [file dirname [info script]] macros.tcl]

foreach box $keep_outs {
    keep_out {*}$box
}

# taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

save_stage floorplan
