set options [dict create out build/synth threads 4 vts LVT lanes "" files rtl/files.f boxes "" libs build/tech \
    sdc constraints/func.sdc rc "" top becrux_rvb defines "" resets "rst_core_n rst_axi_n rst_reg_n"]
foreach word $argv {
    regexp {^([^=]*)=(.*)$} $word -> key value
    dict set options $key $value
}
set out_dir [dict get $options out]
set vts [split [dict get $options vts] ,]
file mkdir $out_dir
set_thread_count [dict get $options threads]

proc lines {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    lmap line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
        set line
    }
}

# libraries: cells at the slow corner, the first one sets the units, macros last
foreach vt $vts {
    read_liberty {*}[lines [dict get $options libs]/SS_$vt.libs]
}
read_liberty {*}[lines build/tech/macros.libs]
set_dont_use [lines build/tech/dont_use.txt]

# layout estimate from the kit's own layers and cell outlines
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    set tag [dict get {LVT L SLVT SL RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
set rc [dict get $options rc]
if {$rc eq ""} {
    set rc $platform/setRC.tcl
}
flow_source $rc

# design
set top [dict get $options top]
foreach define [split [dict get $options defines] ,] {
    read_rtl -define $define
}
read_rtl -top $top -unit_per_file {*}[lines [dict get $options files]]
foreach module [split [dict get $options boxes] ,] {
    read_rtl -blackbox $module
}
if {[dict get $options lanes] ne ""} {
    read_rtl -parameter LANES=[dict get $options lanes]
}

# keep register names and polarity, so that sign-off and equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The design is built flat, so that the constraints name cells as the layout does. Units are counted
# by instance path.

set_reset_inputs [dict get $options resets]

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# The clocks are unrelated here. Synthesis keeps one required time per pin, so a crossing bound on a
# register that also takes logic of its own clock would be charged to that whole clock. The bounds are
# checked by the timer after layout, and each crossing is a flop and at most a few gates by design.
# A hardened level with one clock has no groups.
set groups {}
foreach clock {clk_core clk_axi clk_reg} {
    if {[llength [get_clocks -quiet $clock]]} {
        lappend groups -group $clock
    }
}
if {[llength $groups] > 2} {
    set_clock_groups -asynchronous {*}$groups
}

# instantiated clock gates stay, an always-enabled one too
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt

# registers and macros per unit, by instance path
set area [dict create]
foreach cell [get_lib_cells */*] {
    dict set area [get_name $cell] [get_property $cell area]
}

set figures [dict create]
set handle [open $out_dir/$top.v]
while {[gets $handle line] >= 0} {
    if {![regexp {^  ([A-Za-z]\w*) \\?(\S+) +\($} $line -> master name]} continue
    # a black box has no Liberty cell and no area here
    if {![dict exists $area $master]} continue
    regsub {^g_lane\[(\d+)\]\.u_lane\.} $name {u_lane_\1.} name
    set path [split $name .]
    set unit [lindex $path 0]
    # flattened gates keep no path, so only registers and macros are counted per unit
    if {[llength $path] == 1} {
        set unit gates
    } elseif {![regexp {^(u_lane_\d+|u_line_cache)$} $unit]} {
        set unit top
    }
    set kind [expr {[string match fakeram* $master] ? "macros" : "cells"}]
    foreach key [list total $unit] {
        dict incr figures "$key $kind"
        if {![dict exists $figures "$key area"]} {
            dict set figures "$key area" 0.0
        }
        if {$kind eq "cells"} {
            dict set figures "$key area" [expr {[dict get $figures "$key area"] + [dict get $area $master]}]
        }
    }
    if {[string match DFF* $master] && [llength $path] > 2 && [string match u_lane_* $unit]} {
        dict incr figures "$unit.[lindex $path 1] flops"
    }
}
close $handle

set report [open $out_dir/units.txt w]
puts $report [format "%-28s %8s %7s %10s" unit cells macros "cell um2"]
set units [lsort -unique [lmap key [dict keys $figures] {lindex $key 0}]]
foreach unit [concat [lsearch -all -inline -regexp $units {^(u_\w+|top|gates)$}] total] {
    set cells [expr {[dict exists $figures "$unit cells"] ? [dict get $figures "$unit cells"] : 0}]
    set macros [expr {[dict exists $figures "$unit macros"] ? [dict get $figures "$unit macros"] : 0}]
    puts $report [format "%-28s %8d %7d %10.1f" $unit $cells $macros [dict get $figures "$unit area"]]
}
puts $report ""
puts $report [format "%-28s %8s" "lane part" flops]
foreach unit $units {
    if {[string match u_lane_0.* $unit]} {
        puts $report [format "%-28s %8d" $unit [dict get $figures "$unit flops"]]
    }
}
close $report
