set session $::env(MODEL_CHECK_SESSION)
set folder $::env(MODEL_CHECK_FOLDER)
set instance $::env(MODEL_CHECK_INSTANCE)
set_thread_count $::env(MODEL_CHECK_THREADS)

foreach lef $::env(MODEL_CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(MODEL_CHECK_LIBS) {
    read_liberty $lib
}
if {$session eq "model"} {
    read_liberty $::env(MODEL_CHECK_MODEL)
}
read_verilog $folder/top.v
if {$session eq "flat"} {
    read_verilog $::env(MODEL_CHECK_NETLIST)
}
link_design -hier $::env(MODEL_CHECK_TOP)

if {$session eq "flat"} {
    read_spef -path $instance $::env(MODEL_CHECK_SPEF)
    read_spef $folder/boundary.spef
    report_parasitic_annotation -report_unannotated
}
# The top takes the block's clocks and derates. The model's clock-to-output arcs are written
# without derates, so the top derates the model like any cell. Its setup and hold arcs already
# hold the block's derates, which the top's cell delay derates leave alone.
read_sdc $folder/top.sdc
if {$session eq "flat"} {
    read_sdc $folder/flat.sdc
}

# worst setup and hold through each port, by its top register
set output [open $folder/$session.tsv w]
puts $output "port\tcheck\tslack_ps\tpaths\tstartpoint\tendpoint\tclock"
set handle [open $folder/ports.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] port direction clock register
    foreach {check delay} {setup max hold min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from [get_pins $register/CLK] -path_delay $delay -group_path_count 1]
        } else {
            set ends [find_timing_paths -to [get_pins $register/D] -path_delay $delay -group_path_count 1]
        }
        set worst ""
        foreach end $ends {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            puts $output "$port\t$check\t\t0\t\t\t"
            continue
        }
        set start [get_full_name [get_property $worst startpoint]]
        set finish [get_full_name [get_property $worst endpoint]]
        set capture [get_name [get_property $worst endpoint_clock]]
        puts $output [format "%s\t%s\t%.3f\t%d\t%s\t%s\t%s" $port $check [get_property $worst slack] \
            [llength $ends] $start $finish $capture]
    }
}
close $handle
close $output
puts "model check $session: done"
