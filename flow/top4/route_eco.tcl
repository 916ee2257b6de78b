# ECO of the routed four-lane top: the top-level buffers that carry scan_in into the farthest
# lane take the low-Vt twin of their cell, and one clock driver its super-low-Vt twin.
#
# In the functional mode scan_in carries no data, and its paths are bound by a max delay of one
# core period that ignores clock latency (Constraints, functional mode). The top's own repair
# sees the lanes through their timing models, whose setup arc at a scan input credits the lane's
# clock insertion, so it finds these paths met. Flat timing of both levels
# (make flat-timing) reads them without that credit, and found the chains into lane 3, the lane
# farthest from the west edge's scan pins, short at SS: scan_in[68] by 15.5 ps and scan_in[66]
# on the edge (checks4-3, rebuild-4). Each chain is six buffers of the top, about 120 ps each.
#
# A low-Vt twin has the same outline and pins, so the routed wires stand as they are and the
# stage changes no placement and no wire. The routed database is read and written in the same
# way as every stage; the final stage then fills, extracts and reports from it.
source [file join [file dirname [info script]] .. common.tcl]
set started [clock milliseconds]

read_libraries
read_db $out_root/detail_route/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set target_lane $::env(ROUTE_ECO_SCAN_LANE)
set from_vt $::env(ROUTE_ECO_FROM_VT)
set to_vt $::env(ROUTE_ECO_TO_VT)

# Walk from each scan_in port through the top's buffers. A chain is taken only if all of its
# ends are pins of the target lane; a chain that meets any other cell is left as it is.
set swapped {}
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
        continue
    }
    set buffers {}
    set ends {}
    set nets [list [$bterm getNet]]
    set other 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            # the database keeps the hierarchy's brackets escaped
            set master [[$inst getMaster] getName]
            if {[regexp {^BUFx[0-9a-z]*_ASAP7_75t_} $master]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string map {\\ ""} [$inst getName]] eq $target_lane} {
                lappend ends [$iterm getMTerm]
            } else {
                set other 1
            }
        }
    }
    if {$other || ![llength $ends]} {
        continue
    }
    incr chains
    foreach inst $buffers {
        set master [[$inst getMaster] getName]
        if {![regsub "_ASAP7_75t_${from_vt}\$" $master "_ASAP7_75t_${to_vt}" twin]} {
            continue
        }
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL" || $twin_master eq ""} {
            error "route_eco: no cell $twin for [$inst getName]"
        }
        if {[$twin_master getWidth] != [[$inst getMaster] getWidth] || [$twin_master getHeight] != [[$inst getMaster] getHeight]} {
            error "route_eco: $twin differs in outline from $master"
        }
        if {![$inst swapMaster $twin_master]} {
            error "route_eco: $master cannot be swapped for $twin at [$inst getName]"
        }
        lappend swapped "[$bterm getName] [$inst getName] $master $twin"
    }
}
if {$chains == 0 || [llength $swapped] == 0} {
    error "route_eco: no scan_in chain into $target_lane was found"
}
foreach line $swapped {
    puts "route_eco: $line"
}
puts "route_eco: $chains chains into $target_lane, [llength $swapped] buffers swapped from $from_vt to $to_vt"

# A clock driver whose net's far pin read over the kit's 60 ps clock-pin limit at SS takes
# its super-low-Vt twin, of the same outline: clkbuf_0__013375_, the root of the tree of a
# clock gate's output, whose net runs about 65 um to seven leaf buffers and read 60.9 ps at
# SS at clkbuf_leaf_1__013375_/A (54.9 ps at TT, where the limit applies; make clock-slew).
set clock_swaps {}
foreach name $::env(ROUTE_ECO_CLOCK_DRIVERS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "route_eco: no clock driver $name"
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master "_ASAP7_75t_$::env(ROUTE_ECO_CLOCK_VT)" twin]} {
        error "route_eco: $name is $master, which has no faster twin"
    }
    set twin_master [$db findMaster $twin]
    if {[$twin_master getWidth] != [[$inst getMaster] getWidth]} {
        error "route_eco: $twin differs in outline from $master"
    }
    if {![$inst swapMaster $twin_master]} {
        error "route_eco: $master cannot be swapped for $twin at $name"
    }
    lappend clock_swaps "$name $master $twin"
    puts "route_eco: clock $name $master $twin"
}

check_placement -verbose
save_stage route_eco
puts [format "route_eco: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
