source [file join [file dirname [info script]] common.tcl]
set started [clock milliseconds]

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [read_list $::env(LIBRARY_DIR)/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs] [block_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
# the routed database, or that of a level's ECO of it (FINAL_INPUT_STAGE)
if {[info exists ::env(FINAL_INPUT_STAGE)]} {
    read_db $out_root/$::env(FINAL_INPUT_STAGE)/$design.odb
} else {
    read_db $out_root/detail_route/$design.odb
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# fill every row, taps kept
# Fill of each threshold is offered, because a gap takes the implant of its neighbours.
set fillers {}
foreach vt {L R SL} {
    foreach cell $::env(FILL_CELLS) {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

set reports $out_root/final
file mkdir $reports
check_antennas -report_file $reports/antenna.txt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# The router's patches are lost to extraction, so the layout is written first.
save_stage final
# taps, fill and decaps have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_root/final/$design.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/$design.spef
read_spef $reports/$design.spef
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

puts [format "final: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
