source [file join [file dirname [info script]] common.tcl]
set started [clock milliseconds]

set view $::env(HANDOFF_VIEW)
set folder $out_root/handoff
file mkdir $folder
set stem $folder/$design

# A timing view gets exactly one corner's libraries, since with several loaded the
# fast view takes the slow clock-to-output.
if {$view eq "abstract"} {
    set corner TT
} else {
    set corner $view
}
foreach lib [concat [read_list $::env(TECH_DIR)/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs]] {
    read_liberty $lib
}
read_db $out_root/final/$design.odb

set ::clock_tree_built 1
if {$view eq "abstract"} {
    read_sdc $::env(FLOW_SDC)
} else {
    # A timing view is written from a copy of the constraints without the port drivers,
    # which would otherwise count the driving cell into every arc of the model.
    set source_folder [file dirname [file normalize $::env(FLOW_SDC)]]
    set constraints $folder/constraints_$corner
    file mkdir $constraints
    foreach path [glob -directory $source_folder *.sdc *.tcl] {
        set handle [open $path]
        set text [read $handle]
        close $handle
        set handle [open $constraints/[file tail $path] w]
        foreach line [split $text \n] {
            if {![regexp {^\s*set_driving_cell\M} $line]} {
                puts $handle $line
            }
        }
        close $handle
    }
    read_sdc $constraints/[file tail $::env(FLOW_SDC)]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$view eq "abstract"} {
    set parasitics $stem.spef
} else {
    set parasitics $constraints/$design.spef
}
write_spef $parasitics
read_spef $parasitics

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $stem.lef
    # taps, fill and decaps have no function
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $stem.v
    write_sdc -map_hpins $stem.sdc
} else {
    write_timing_model -library_name ${design}_$corner ${stem}_$corner.lib
}

puts [format "handoff %s: %.1f s" $view [expr {([clock milliseconds] - $started) / 1000.0}]]
