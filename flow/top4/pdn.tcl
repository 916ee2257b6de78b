source [file join [file dirname [info script]] .. common.tcl]
open_stage scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# hub grid: released layers and pitches, rails up to the bump layer
# M8 and M9 carry no signals, so their straps take two fifths of the layer, and
# every bump of a net lands on a strap of that net.
set bump $::env(BUMP_PITCH)
set top_pitch [expr {$bump / 5.0}]
set top_offset [expr {fmod($bump / 2.0, $top_pitch) - 1.0}]
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing [expr {$top_pitch / 2 - 2.0}] -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$top_pitch / 2 - 2.0}] -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# cache macros: M4 supply stripes met by the M5 straps
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -macro -cells $::env(CACHE_MACRO) -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

# lanes: their own grid ends in M7 supply pins, met by the M8 straps that cross them
define_pdn_grid -name lanes -macro -cells $::env(LANE_MASTER) -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid lanes -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bump feed points for the IR-drop analysis: VDD bumps at (p/2 + i p, p/2 + j p) and VSS bumps
# at (i p, j p), with points along the M9 strap under each pad
set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
lassign [notch_corner] notch_x notch_y
set pad [expr {$::env(BUMP_PAD) / 2.0}]
file mkdir $out_root/pdn
set sources [open $out_root/pdn/sources.toml w]
puts $sources {[power]}
foreach net {VDD VSS} start [list [expr {$bump / 2.0}] $bump] {
    set points {}
    for {set x $start} {$x + $pad <= $width} {set x [expr {$x + $bump}]} {
        for {set y $start} {$y + $pad <= $height} {set y [expr {$y + $bump}]} {
            set inside [expr {$x + $pad <= $notch_x || $y + $pad <= $notch_y}]
            if {!$inside} {
                continue
            }
            foreach offset {-7 -3.5 0 3.5 7} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "pdn: [expr {[llength $points] / 5}] $net bumps"
}
close $sources

save_stage pdn
