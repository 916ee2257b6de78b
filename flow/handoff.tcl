source [file join [file dirname [info script]] common.tcl]
set started [clock milliseconds]

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# The frozen release is the default. The kit update's release names its own layout, its
# restricted libraries and its raised extraction rules and layer values.
set view $::env(HANDOFF_VIEW)
set layout [setting HANDOFF_LAYOUT $out_root/final/$design.odb]
set folder [setting HANDOFF_OUT $out_root/handoff]
set tech [setting HANDOFF_TECH $::env(LIBRARY_DIR)]
set rules [setting HANDOFF_RULES $::env(RCX_RULES)]
set layer_rc [setting HANDOFF_LAYER_RC $::env(LAYER_RC)]
file mkdir $folder
set stem $folder/$design

# A timing view gets exactly one corner's libraries, since with several loaded the
# fast view takes the slow clock-to-output.
set corner [expr {$view in {SS TT FF} ? $view : "TT"}]
foreach lib [concat [read_list $tech/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs]] {
    read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $stem.lef

    # The abstract's obstructions cover the bounding box, notch included. They are cut back
    # to the L, because the notch holds no shape of the block and the chip places the
    # sample-rate converter bank there. A rectangular level has nothing to cut.
    if {[setting FLOORPLAN_SHAPE L] ne "rectangle"} {
        lassign [notch_corner] notch_x notch_y
        set handle [open $stem.lef]
        set text [read $handle]
        close $handle
        set split [string first "\n  OBS\n" $text]
        if {$split < 0} {
            error "handoff: $stem.lef has no obstructions"
        }
        set obstructions {}
        foreach line [split [string range $text $split end] \n] {
            if {[regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent width height]} {
                lappend obstructions "${indent}RECT  0 0 $width $notch_y ;" "${indent}RECT  0 $notch_y $notch_x $height ;"
            } else {
                lappend obstructions $line
            }
        }
        set handle [open $stem.lef w]
        puts -nonewline $handle [string range $text 0 [expr {$split - 1}]][join $obstructions \n]
        close $handle
    }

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
} elseif {$view in {func shift}} {
    if {$view eq "func"} {
        read_sdc $::env(FLOW_SDC)
    } else {
        read_sdc $::env(SHIFT_SDC)
    }
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins ${stem}_$view.sdc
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
    source $layer_rc
    set_propagated_clock [all_clocks]

    extract_parasitics -ext_model_file $rules
    write_spef ${stem}_$corner.spef
    read_spef ${stem}_$corner.spef
    write_timing_model -library_name ${design}_$corner ${stem}_$corner.lib
}

puts [format "handoff %s: %.1f s" $view [expr {([clock milliseconds] - $started) / 1000.0}]]
