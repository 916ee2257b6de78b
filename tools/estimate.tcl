set options [dict create netlist build/synth/becrux_rvb.v sdc constraints/func.sdc libs build/tech rc "" out build/estimate threads 4]
foreach word $argv {
    lassign [split $word =] key value
    dict set options $key $value
}
set out_dir [dict get $options out]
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

# libraries as synthesis read them
set libs [dict get $options libs]
foreach vt {LVT RVT SLVT} {
    read_liberty {*}[lines $libs/SS_$vt.libs]
}
read_liberty {*}[lines build/tech/macros.libs]

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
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

# a written netlist, timed as it stands
read_verilog [dict get $options netlist]
link_design -as_written becrux_rvb
read_sdc -read_dir /opt/signoff [dict get $options sdc]
set_clock_groups -asynchronous -group clk_core -group clk_axi -group clk_reg

# The netlist holds no buffers on high fanout nets, which layout builds. The domain resets reach
# about 28,000 registers each and would hide every other path, so they are left out here.
set_false_path -from [get_cells u_reset_sync_*.second_stage*]

report_checks -path_count 30000 -slack_max 0 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
