source [file join [file dirname [info script]] common.tcl]
open_stage detail_place

# The kit gives M8 and M9 no resistance, so the extraction rules' values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# macros at the specification's power, the logic at the default activity
set macro_power [dict create $::env(DELAY_MACRO) 4.0e-3 $::env(MICROCODE_MACRO) 1.5e-3 $::env(CACHE_MACRO) 2.5e-3]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
estimate_parasitics -placement
set reports $out_root/ir
file mkdir $reports
report_power > $reports/power.txt

# feed points of the grid stage
set handle [open $out_root/pdn/sources.toml]
set text [read $handle]
close $handle
foreach net {VDD VSS} volts [list $::env(SUPPLY_VOLTAGE) 0] {
    regexp "sources.$net = (\[^\n\]*)" $text -> points
    set file $reports/$net.vsrc
    set vsrc [open $file w]
    foreach {-> x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $vsrc "$x, $y, 1, $volts"
    }
    close $vsrc
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $file -voltage_file $reports/$net.voltage.csv
}
