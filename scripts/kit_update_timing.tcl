source [file join [file dirname [info script]] .. flow common.tcl]

set layout $::env(TIMING_LAYOUT)
set mode $::env(TIMING_MODE)
set rules $::env(TIMING_RULES)
set out $::env(TIMING_OUT)
file mkdir $out

# The kit's own libraries, because a withdrawn cell must still be timed where it is found.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [read_list $::env(TECH_DIR)/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs]] {
        read_liberty -corner $corner $lib
    }
}
read_db $layout

# withdrawn cells by threshold
set counts [dict create]
foreach name [read_list $::env(TECH_DIR)/eco/banned.txt] {
    dict set counts $name 0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master]} {
        dict incr counts $master
    }
}
dict for {name count} $counts {
    regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> cell vt
    puts [format "withdrawn %-11s %-3s %d" $cell $vt $count]
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# An estimate of the typical-only SRAM views' exposure: TIMING_MACRO_DERATE gives the late
# and early factors on the macros' own delays in place of the constraints' 1.10 and 0.90.
if {[info exists ::env(TIMING_MACRO_DERATE)] && $::env(TIMING_MACRO_DERATE) ne ""} {
    lassign $::env(TIMING_MACRO_DERATE) late early
    set macros [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeram_256x128}]
    set_timing_derate -late -cell_delay $late $macros
    set_timing_derate -early -cell_delay $early $macros
    puts "macro derate: late $late, early $early"
}

extract_parasitics -ext_model_file $rules
write_spef $out/$mode.spef
read_spef $out/$mode.spef

foreach {check side corner} {setup max SS hold min FF setup max FF hold min SS} {
    set worst [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    puts [format "timing %-5s %-2s %-5s worst %8.1f ps  total %9.1f ps" $mode $corner $check $worst $total]
}
puts [format "ends %-5s setup %d hold %d" $mode [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
puts [format "limits %-5s slew %d capacitance %d fanout %d" $mode [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded > $out/${mode}_setup_SS.txt
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded > $out/${mode}_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${mode}_limits.txt

# every endpoint under the slack bound (0 unless TIMING_ENDS_SLACK_MAX gives ps), with its
# worst path, for the grouping by unit
set slack_bound [expr {[info exists ::env(TIMING_ENDS_SLACK_MAX)] ? $::env(TIMING_ENDS_SLACK_MAX) : 0}]
foreach {check side corner} {setup max SS hold min FF} {
    set handle [open $out/${mode}_${check}_ends.tsv w]
    puts $handle "slack_ps\tstart\tend"
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $slack_bound] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $handle [format "%.2f\t%s\t%s" [get_property $path slack] $start $end]
    }
    close $handle
}
