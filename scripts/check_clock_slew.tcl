source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set corner $::env(CLOCK_SLEW_CORNER)
foreach lib [concat [read_list $::env(LIBRARY_DIR)/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs]] {
    read_liberty $lib
}
# a level with hardened blocks times them by their own views
if {[info exists ::env(BLOCK_LIB_DIR)]} {
    set views [read_list $::env(BLOCK_LIB_DIR)/$corner.libs]
    if {![llength $views]} {
        error "no timing view of the blocks in $::env(BLOCK_LIB_DIR)/$corner.libs"
    }
    foreach lib $views {
        read_liberty $lib
    }
}
read_def $::env(CLOCK_SLEW_DEF)

# the SDC's clock-path slew limits, by clock
set clock_path_limits [dict create]
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lsearch -inline -regexp $args {^[0-9.]+$}]
        foreach clock [get_clocks [lindex $args end]] {
            dict set ::clock_path_limits [get_name $clock] $value
        }
    }
    ::sta::set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOCK_SLEW_OUT).spef
read_spef $::env(CLOCK_SLEW_OUT).spef

proc kind_of {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        return buffer
    }
    if {[get_property $lib_cell is_clock_gate]} {
        return gate
    }
    return other
}

# every pin from each clock source down to the clock pins of registers and macros
set output [open $::env(CLOCK_SLEW_OUT) w]
puts $output "clock\tpin\tkind\tslew_ps\tlimit_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit [expr {[dict exists $clock_path_limits $name] ? [dict get $clock_path_limits $name] : ""}]
    set nets [get_nets -quiet -of_objects [get_property $clock sources]]
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set pin_name [get_full_name $pin]
                if {[dict exists $seen $pin_name]} {
                    continue
                }
                dict set seen $pin_name 1
                set cell [get_cells -of_objects $pin]
                if {[get_property $pin is_register_clock]} {
                    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
                    set kind [expr {[$master isBlock] ? "macro" : "register"}]
                    puts $output "$name\t$pin_name\t$kind\t[get_property $pin slew_max]\t$limit"
                    continue
                }
                set kind [kind_of $cell]
                puts $output "$name\t$pin_name\t$kind\t[get_property $pin slew_max]\t$limit"
                if {$kind eq "other"} {
                    continue
                }
                foreach driven [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    puts $output "$name\t[get_full_name $driven]\t$kind\t[get_property $driven slew_max]\t$limit"
                    lappend next {*}[get_nets -quiet -of_objects $driven]
                }
            }
        }
        set nets $next
    }
}
close $output
