source [file join [file dirname [info script]] .. common.tcl]
set started [clock milliseconds]

# setup at the slow corner, hold at the fast one
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [read_list $::env(LIBRARY_DIR)/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs] [block_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $out_root/detail_place/$design.odb
read_constraints

# The platform prices clock wires at 51 ohm/um, more than twice what the tree gets on M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

proc is_register_clock {iterm} {
    set lib_pin [get_lib_pins -quiet [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    return [expr {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_register_clock]}]
}

proc is_memory {inst} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    return [expr {[llength $cell] && [get_property [lindex $cell 0] is_memory]}]
}

# cache SRAM clock pins off their nets, to be hung on the register tree below
# The lanes stay on the net: the tree builder counts each lane's own insertion delay
# from its timing model, so that a lane's registers are clocked with the hub's.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![is_memory $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [is_register_clock $iterm]} {
            lappend macro_clocks $iterm $net
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off their nets"

# trees
set buffers [lmap size $::env(CTS_BUFFERS) {string cat $size _ASAP7_75t_L}]
clock_tree_synthesis -root_buf [lindex $buffers end] -buf_list $buffers \
    -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SLEW) -load_ratio $::env(CTS_LOAD_RATIO)

# the buffers of a tree that drive register clock pins
proc leaf_buffers {net} {
    set leaves {}
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
            lappend leaves {*}[leaf_buffers [$output getNet]]
        } elseif {![[$inst getMaster] isBlock] && [is_register_clock $iterm]} {
            set drives_registers 1
        }
    }
    if {$drives_registers} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [$iterm getInst]
            }
        }
    }
    return $leaves
}

# SRAM clock pins onto the register tree
# Each macro gets a copy of the leaf buffer that clocks most of the registers launching its
# address, fed from that buffer's input. The tree is about 500 ps deep because it waits for the
# lanes' insertion, so a macro on the nearest leaf of another branch lost about 60 ps to on-chip
# variation against its address registers. A pin far from its leaf gets a chain of copies, evenly
# spaced on the line from the pin to the leaf, so that no wire of the chain runs longer than
# CLOCK_MACRO_SEGMENT um. A single copy halfway left 71 um to the far bank's clock pin, 61 ps
# of slew at the typical corner against 60.
set leaves [dict create]
foreach {iterm net} $macro_clocks {
    if {![dict exists $leaves $net]} {
        dict set leaves $net [leaf_buffers $net]
    }
}

proc launching_leaf {inst candidates} {
    set counts [dict create]
    foreach start [get_fanin -to [get_pins [$inst getName]/addr_in*] -flat -startpoints_only] {
        set cell [get_cells -quiet -of_objects $start]
        if {![llength $cell]} {
            continue
        }
        set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$clock_pin getNet] getITerms] {
            if {[$driver isOutputSignal] && [lsearch -exact $candidates [$driver getInst]] >= 0} {
                dict incr counts [$driver getInst]
            }
        }
    }
    set chosen ""
    dict for {leaf count} $counts {
        if {$chosen eq "" || $count > [dict get $counts $chosen]} {
            set chosen $leaf
        }
    }
    return $chosen
}

set segment [dbu $::env(CLOCK_MACRO_SEGMENT)]
foreach {iterm net} $macro_clocks {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set leaf [launching_leaf $inst [dict get $leaves $net]]
    if {$leaf eq ""} {
        error "no leaf of [$net getName] clocks a register that launches the address of [$inst getName]"
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    set copies [expr {$distance > [dbu $::env(CTS_MAX_WIRE)] ? max(1, int(ceil(double($distance) / $segment)) - 1) : 1}]
    set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set feed [[$leaf findITerm A] getNet]
    for {set copy $copies} {$copy >= 1} {incr copy -1} {
        set copy_name [expr {$copy == 1 ? $name : "${name}_$copy"}]
        set buffer [odb::dbInst_create $block [$leaf getMaster] $copy_name]
        set clock_net [odb::dbNet_create $block ${copy_name}_net]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $clock_net
        set share [expr {$distance > [dbu $::env(CTS_MAX_WIRE)] ? double($copy) / ($copies + 1) : 0.0}]
        $buffer setLocation [expr {round($pin_x + $share * ($leaf_x - $pin_x))}] [expr {round($pin_y + $share * ($leaf_y - $pin_y))}]
        $buffer setPlacementStatus PLACED
        set feed $clock_net
    }
    $iterm connect $feed
    puts [format "cts: %-50s from %-40s %6.1f um, %d copies" [$inst getName] [$leaf getName] [microns $distance] $copies]
}

# far loads of tree nets
# The builder drove one tree net of clk_axi 114 um from its root, 61 ps of slew at the typical
# corner even from the strongest buffer. A load farther than CLOCK_REPEAT_WIRE um from its driver
# gets a repeater halfway.
set repeat_wire [dbu $::env(CLOCK_REPEAT_WIRE)]
set repeat_buffer [string cat $::env(CLOCK_STRONG_BUFFER) _ASAP7_75t_L]
set repeated 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] -> pin_x pin_y
        if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $repeat_wire} {
            continue
        }
        set name clkbuf_repeat_$repeated
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $repeat_buffer] $name]
        set clock_net [odb::dbNet_create $block ${name}_net]
        $clock_net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $clock_net
        $iterm connect $clock_net
        $buffer setLocation [expr {round(($pin_x + $driver_x) / 2.0)}] [expr {round(($pin_y + $driver_y) / 2.0)}]
        $buffer setPlacementStatus PLACED
        puts [format "cts: %s repeats %s of %s, %.1f um from %s" $name [[$iterm getInst] getName] [$net getName] \
            [microns [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]] [$driver getName]]
        incr repeated
    }
}

# long tree nets
# The spine above the lanes carries tree nets of 60 to 100 um, and with the leaf's buffer the
# far pin of one of them came out over the typical corner's clock slew limit after routing
# (63.5 ps against 60). Each buffer whose net reaches farther than CLOCK_LONG_WIRE um gets the
# stronger buffer, the macro copies above included.
set long_wire [dbu $::env(CLOCK_LONG_WIRE)]
set strong_buffer [string cat $::env(CLOCK_STRONG_BUFFER) _ASAP7_75t_L]
set strengthened 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
        || [[$driver getMaster] getName] eq $strong_buffer} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set reach 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] -> pin_x pin_y
            set reach [expr {max($reach, abs($pin_x - $driver_x) + abs($pin_y - $driver_y))}]
        }
    }
    if {$reach > $long_wire} {
        replace_cell [get_cells [$driver getName]] $strong_buffer
        incr strengthened
    }
}
puts "cts: $strengthened tree buffers over [microns $long_wire] um of reach take $strong_buffer"

# buffers made here through the database have no supply connections yet
global_connect

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_skew -include_internal_latency

# lane clock pins against the hub's registers
# A lane's registers see the latency at its pin plus the lane's own insertion delay.
set reports $out_root/cts
file mkdir $reports
set listing [open $reports/latency.txt w]
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock == 1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
puts $listing [format "hub registers: %d, mean clock arrival %.1f ps" [llength $arrivals] \
    [expr {[::tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}]]
foreach pin [get_pins -quiet g_lane*/clk] {
    puts $listing [format "%s arrival %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $listing
report_clock_latency -include_internal_latency > $reports/clock_latency.txt

save_stage cts
puts [format "cts: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
