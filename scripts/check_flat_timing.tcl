set folder $::env(FLAT_FOLDER)
set delay $::env(FLAT_DELAY)
set paths $::env(FLAT_PATHS)
set_thread_count $::env(FLAT_THREADS)

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# the copies of the block, found by their module
set instances [get_cells -quiet -filter "ref_name == $::env(FLAT_BLOCK)" *]
if {[llength $instances] != $::env(FLAT_COPIES)} {
    error "[llength $instances] instances of $::env(FLAT_BLOCK), expected $::env(FLAT_COPIES)"
}

# each level's own parasitics, the block's once for every copy
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $::env(FLAT_BLOCK_SPEF)
    }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Drivers whose net reaches a load or a port but carries no wires. A net that crosses a level
# boundary is complete only with both levels' parts.
report_parasitic_annotation -report_unannotated > $folder/annotation.txt
set handle [open $folder/annotation.txt]
set listing [read $handle]
close $handle
set bare {}
set partial 0
set section ""
foreach line [split $listing \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
        set section partial
        continue
    }
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section bare
        continue
    }
    set name [string trim $line]
    if {$section ne "bare" || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        continue
    }
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends > 1} {
        lappend bare $name
    }
}
set handle [open $folder/unannotated.txt w]
puts $handle [join $bare \n]
close $handle

# paths that cross a level boundary, through the pins of each copy
set boundary {}
foreach instance $instances {
    lappend boundary {*}[get_pins -of_objects $instance]
}
set output [open $folder/crossing.tsv w]
puts $output "slack_ps\tstartpoint\tendpoint\tclock"
foreach path [find_timing_paths -through $boundary -path_delay $delay -group_path_count $paths -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    puts $output [format "%.2f\t%s\t%s\t%s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [expr {$clock eq "" ? "" : [get_name $clock]}]]
}
close $output
report_checks -through $boundary -path_delay $delay -group_path_count 5 -fields {cap slew net} -digits 1 \
    > $folder/crossing_paths.txt
report_checks -path_delay $delay -group_path_count 5 -fields {cap slew net} -digits 1 > $folder/worst_paths.txt

set figures [open $folder/figures.txt w]
puts $figures "instances [llength $instances]"
puts $figures "boundary_pins [llength $boundary]"
puts $figures "worst_ns [format %.4f [expr {[sta::worst_slack_cmd $delay] / 1e-9}]]"
puts $figures "tns_ns [format %.4f [expr {[sta::total_negative_slack_cmd $delay] / 1e-9}]]"
puts $figures "violations [sta::endpoint_violation_count $delay]"
puts $figures "unannotated [llength $bare]"
puts $figures "partial [expr {$partial}]"
close $figures
puts "flat timing: done"
