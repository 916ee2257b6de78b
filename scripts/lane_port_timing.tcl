proc read_list {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set items {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend items $line
        }
    }
    return $items
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set tech [setting LANE_PORTS_TECH build/tech]
set libraries [setting LANE_PORTS_LIBRARIES $tech/eco]
set layout [setting LANE_PORTS_LAYOUT build/flow/eco/becrux_rvb.odb]
set parasitics [setting LANE_PORTS_SPEF build/flow/eco/becrux_rvb.spef]
set out $::env(LANE_PORTS_OUT)
file mkdir $out
set_thread_count [setting LANE_PORTS_THREADS 4]

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [read_list $libraries/$corner.libs] [read_list $tech/macros.libs]] {
        read_liberty -corner $corner $lib
    }
}
read_db $layout
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [setting LANE_PORTS_SDC constraints/func.sdc]
set_propagated_clock [all_clocks]

# The layout's own extraction under the raised rules. The kit's rules have one process
# corner, so the same parasitics serve SS and FF.
read_spef $parasitics

proc place_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [list $x $y]
}

proc microns {units} {
    return [format %.3f [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# registers and macros by name, with the flop's mapping suffix taken off
set by_name [dict create]
set registers [open $out/registers.tsv w]
puts $registers "name\tinstance\tkind\tx_um\ty_um"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set kind macro
        set key $name
    } elseif {[regsub {\$_[A-Z0-9_]+$} $name {} key]} {
        set kind register
    } elseif {[string match ICG* [$master getName]]} {
        set kind gate
        set key $name
    } else {
        continue
    }
    dict set by_name $key $name
    set box [$inst getBBox]
    puts $registers "$key\t$name\t$kind\t[microns [$box xCenter]]\t[microns [$box yCenter]]"
}
close $registers

# launch and capture sets, one for each port and lane
set sets [dict create]
set launches [dict create]
set captures [dict create]
set missing 0
foreach line [read_list $::env(LANE_PORTS_SETS)] {
    lassign [split $line \t] lane port side names pin
    # A register bit has a name in each module that its output passes, and the layout keeps
    # the one of its own module. A one-bit vector keeps its index.
    set name ""
    foreach candidate $names {
        foreach form [list $candidate "$candidate\[0\]"] {
            if {$name eq "" && [dict exists $by_name $form]} {
                set name $form
            }
        }
    }
    if {$name eq ""} {
        incr missing
        puts "lane_port_timing: [lindex $names 0] is not in the layout"
        continue
    }
    set inst [dict get $by_name $name]
    dict set sets "$lane $port" 1
    if {$side eq "from"} {
        dict lappend launches "$lane $port" $inst
    } else {
        dict lappend captures "$lane $port" "$inst/$pin"
    }
}
puts "lane_port_timing: [dict size $sets] port sets, $missing names missing"

# Names are looked up exactly, since a pattern takes an index in brackets for a character class.
proc exact_pin {name} {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
        if {[get_name $pin] eq $pin_name} {
            return $pin
        }
    }
    error "lane_port_timing: no pin $name"
}

proc clock_arrival {pin side} {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
        error "lane_port_timing: [get_full_name $cell] has no single clock pin"
    }
    return [get_property $clock_pin arrival_${side}_rise]
}

# worst path of each set, setup at SS and hold at FF, with every point of it
set paths [open $out/paths.tsv w]
foreach key [dict keys $sets] {
    lassign $key lane port
    if {![dict exists $launches $key] || ![dict exists $captures $key]} {
        puts $paths "none\t$lane\t$port\tboth\tno launch or capture in the layout"
        continue
    }
    set from {}
    foreach name [lsort -unique [dict get $launches $key]] {
        lappend from [sta::find_instance $name]
    }
    set to {}
    foreach name [lsort -unique [dict get $captures $key]] {
        lappend to [exact_pin $name]
    }
    foreach {check side corner} {setup max SS hold min FF} {
        set found [find_timing_paths -path_delay $side -corner $corner -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
        if {[llength $found] == 0} {
            puts $paths "none\t$lane\t$port\t$check\tno path"
            continue
        }
        set path_end [lindex $found 0]
        set points [get_property $path_end points]
        set launch_clock [clock_arrival [get_property [lindex $points 0] pin] $side]
        puts $paths [format "path\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $lane $port $check \
            [expr {[$path_end slack] * 1e12}] [expr {[$path_end data_arrival_time] * 1e12}] $launch_clock \
            [expr {[$path_end target_clk_delay] * 1e12}] [expr {[$path_end margin] * 1e12}] [expr {[$path_end check_crpr] * 1e12}]]
        foreach point $points {
            set pin [get_property $point pin]
            set cell [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -of_objects $cell]
            set repeater [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
            lassign [place_of $pin] x y
            puts $paths [format "point\t%s\t%s\t%s\t%d\t%.2f\t%s\t%s" [get_full_name $pin] [get_name $lib_cell] \
                [get_property $pin direction] $repeater [get_property $point arrival] [microns $x] [microns $y]]
        }
    }
}
close $paths

# Repeated wire. Chains of buffers a set distance apart are added to the database in memory
# and timed with placement parasitics from the raised layer values, so this comes last.
source [setting LANE_PORTS_LAYER_RC $libraries/setRC.tcl]
set chain_length 10
set wires [open $out/wire.tsv w]
puts $wires "layer\tbuffer\tspacing_um\tstage_ps"
set chains {}
foreach buffer {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    set master [[ord::get_db] findMaster $buffer]
    foreach spacing {50 100 150} {
        set chain "wire_${buffer}_$spacing"
        set previous NULL
        for {set index 0} {$index < $chain_length} {incr index} {
            set inst [odb::dbInst_create $block $master ${chain}_$index]
            set x [expr {20 + ($index % 2) * $spacing}]
            set y [expr {20 + [llength $chains] * 5}]
            $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${chain}_net_$index]
            if {$previous ne "NULL"} {
                [$previous findITerm Y] connect [$block findNet ${chain}_net_[expr {$index - 1}]]
                [$inst findITerm A] connect [$block findNet ${chain}_net_[expr {$index - 1}]]
            }
            [$inst findITerm Y] connect $net
            set previous $inst
        }
        set_input_delay 0 -clock clk_core [get_pins ${chain}_0/A]
        lappend chains [list $chain $buffer $spacing]
    }
}
foreach layer {M4 M5} {
    set_wire_rc -signal -layer $layer
    estimate_parasitics -placement
    foreach chain $chains {
        lassign $chain name buffer spacing
        # stages 4 to 7 are clear of the ideal input slew and of the unloaded last buffer
        set first [get_property [get_pins ${name}_3/Y] arrival_max]
        set last [get_property [get_pins ${name}_7/Y] arrival_max]
        puts $wires [format "%s\t%s\t%d\t%.2f" $layer $buffer $spacing [expr {($last - $first) / 4.0}]]
    }
}
close $wires
puts "lane_port_timing: done"
