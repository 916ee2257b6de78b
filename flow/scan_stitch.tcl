source [file join [file dirname [info script]] common.tcl]
open_stage global_place

set block [ord::get_db_block]

# the clock port behind buffers, inverters and clock gates
proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        foreach input {CLK A} {
            set pin [[$iterm getInst] findITerm $input]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                set root [clock_root [$pin getNet]]
                break
            }
        }
    }
    set root_of($net) $root
    return $root
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop that takes a synchronizer's first stage through at most two gates.
proc second_stage {first} {
    set frontier [list [[$first findITerm QN] getNet]]
    for {set level 0} {$level < 6} {incr level} {
        set next {}
        set found {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_scan_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        if {[llength $found]} {
            return $found
        }
        set frontier $next
    }
    return {}
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$root ni $::env(CLOCK_PORTS)} {
            error "scan flop [$inst getName] is clocked from '$root'"
        }
        dict lappend domains $root $inst
    }
}

# units: single flops, and synchronizer stages that must follow each other
set paired [dict create]
set units [dict create]
foreach {domain flops} $domains {
    foreach inst $flops {
        if {[string first $::env(SYNC_FIRST_STAGE) [$inst getName]] < 0} {
            continue
        }
        set second [second_stage $inst]
        if {[llength $second] != 1} {
            error "synchronizer stage [$inst getName] is followed by [llength $second] flops"
        }
        dict set paired $second $inst
        dict set paired $inst $second
        dict lappend units $domain [concat [center $inst] [list [list $inst $second]]]
    }
    foreach inst $flops {
        if {![dict exists $paired $inst]} {
            dict lappend units $domain [concat [center $inst] [list [list $inst]]]
        }
    }
}

# chains of each domain, a fixed count so that the shift constraints can name the ports
set shares $::env(SCAN_DOMAIN_CHAINS)
set total 0
foreach {domain count} $shares {
    incr total $count
}
if {$total != $::env(SCAN_CHAINS)} {
    error "SCAN_DOMAIN_CHAINS gives $total chains, not $::env(SCAN_CHAINS)"
}
foreach domain [dict keys $domains] {
    if {![dict exists $shares $domain]} {
        error "no chains are given for the scan flops of $domain"
    }
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

# Splits the units into regions of equal flop count, across the longer side each time.
proc split_units {units count} {
    if {$count == 1} {
        return [list $units]
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set units [lsort -integer -index $axis $units]
    set left_count [expr {$count / 2}]
    set target [expr {[flop_count $units] * $left_count / $count}]
    set flops 0
    set cut 0
    foreach unit $units {
        if {$flops >= $target} {
            break
        }
        incr flops [llength [lindex $unit 2]]
        incr cut
    }
    return [concat [split_units [lrange $units 0 [expr {$cut - 1}]] $left_count] \
        [split_units [lrange $units $cut end] [expr {$count - $left_count}]]]
}

# Orders a region in stripes that run east and west in turn, starting from the west.
proc order_units {units} {
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set stripe [expr {max(2000, int(2 * sqrt($area / [llength $units])))}]
    set low [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach unit $units {
        set band [expr {([lindex $unit 1] - $low) / $stripe}]
        set x [lindex $unit 0]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Each domain takes the next block of port indices, in the order of SCAN_DOMAIN_CHAINS.
# Inside a block, chains and ports are both sorted from south to north.
proc port_y {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set chains {}
set indices {}
set first 0
foreach {domain count} $shares {
    set by_start {}
    if {[dict exists $domains $domain]} {
        foreach region [split_units [dict get $units $domain] $count] {
            set flops {}
            foreach unit [order_units $region] {
                lappend flops {*}[lindex $unit 2]
            }
            lappend by_start [list [lindex [center [lindex $flops 0]] 1] [list $domain $flops]]
        }
    }
    if {[llength $by_start] != $count} {
        error "$domain fills [llength $by_start] of its $count chains"
    }
    lappend chains {*}[lmap item [lsort -integer -index 0 $by_start] {lindex $item 1}]
    set ports {}
    for {set index $first} {$index < $first + $count} {incr index} {
        lappend ports [list $index [port_y $::env(SCAN_IN)\[$index\]]]
    }
    lappend indices {*}[lmap item [lsort -integer -index 1 $ports] {lindex $item 0}]
    incr first $count
}

# Removes the cells that drove a net nothing reads any more, back to the tie cell.
proc remove_dangling {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dangling $input
        }
    }
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
        $pin connect $net
    }
    return [$pin getNet]
}

# stitch: scan_in, then each flop's QN into the next SI, then scan_out
file mkdir $out_root/scan_stitch
set listing [open $out_root/scan_stitch/chains.txt w]
set numbered {}
foreach chain $chains index $indices {
    lappend numbered [list $index $chain]
}

# port flops of a hardened block
# With SCAN_PORT_FLOPS = yes, each chain starts at the single flop nearest its scan_in port and
# ends at the one nearest its scan_out port, taken from whichever chain of its domain held it.
# The block's functional bound on its scan ports then covers a short wire, and the top's wire
# and the block's clock insertion keep the rest of the period.
if {[info exists ::env(SCAN_PORT_FLOPS)] && $::env(SCAN_PORT_FLOPS) eq "yes"} {
    proc port_center {name} {
        set box [[[ord::get_db_block] findBTerm $name] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc nearest_single {candidates point taken} {
        lassign $point x y
        set best ""
        set best_distance 0
        foreach unit $candidates {
            lassign $unit ux uy members
            if {[llength $members] != 1 || [dict exists $taken [lindex $members 0]]} {
                continue
            }
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [lindex $members 0]
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no single scan flop is left for a chain's port"
        }
        return $best
    }

    set taken [dict create]
    set ends {}
    foreach item $numbered {
        lassign $item index chain
        set domain [lindex $chain 0]
        set head [nearest_single [dict get $units $domain] [port_center $::env(SCAN_IN)\[$index\]] $taken]
        dict set taken $head 1
        set tail [nearest_single [dict get $units $domain] [port_center $::env(SCAN_OUT)\[$index\]] $taken]
        dict set taken $tail 1
        lappend ends [list $head $tail]
    }
    set moved {}
    foreach item $numbered end $ends {
        lassign $item index chain
        lassign $chain domain flops
        set kept {}
        foreach inst $flops {
            if {![dict exists $taken $inst]} {
                lappend kept $inst
            }
        }
        lappend moved [list $index [list $domain [concat [lindex $end 0] $kept [lindex $end 1]]]]
    }

    # The port flops near one edge mostly come from one chain, so single flops move back from
    # the longest chain of a domain to the shortest, each ahead of the receiving chain's last flop.
    foreach domain [dict keys $domains] {
        while {1} {
            set longest -1
            set shortest -1
            for {set position 0} {$position < [llength $moved]} {incr position} {
                lassign [lindex $moved $position 1] chain_domain flops
                if {$chain_domain ne $domain} {
                    continue
                }
                if {$longest < 0 || [llength $flops] > [llength [lindex $moved $longest 1 1]]} {
                    set longest $position
                }
                if {$shortest < 0 || [llength $flops] < [llength [lindex $moved $shortest 1 1]]} {
                    set shortest $position
                }
            }
            set long_flops [lindex $moved $longest 1 1]
            set short_flops [lindex $moved $shortest 1 1]
            if {[llength $long_flops] - [llength $short_flops] <= 1} {
                break
            }
            set from [expr {[llength $long_flops] - 2}]
            while {$from > 0 && [dict exists $paired [lindex $long_flops $from]]} {
                incr from -1
            }
            if {$from <= 0} {
                error "no single scan flop can leave the longest chain of $domain"
            }
            set flop [lindex $long_flops $from]
            lset moved $longest 1 1 [lreplace $long_flops $from $from]
            lset moved $shortest 1 1 [linsert $short_flops end-1 $flop]
        }
    }
    set numbered $moved
}
foreach item [lsort -integer -index 0 $numbered] {
    lassign $item index chain
    lassign $chain domain flops
    set port [$block findBTerm $::env(SCAN_IN)\[$index\]]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block [$port getName]]
    }
    set source [$port getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $source
        set source [output_net $inst]
    }
    set port [$block findBTerm $::env(SCAN_OUT)\[$index\]]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    if {$old ne "NULL"} {
        remove_dangling $old
    }
    puts $listing "chain $index $domain [llength $flops]"
    foreach inst $flops {
        puts $listing "  [$inst getName]"
    }
    puts [format "scan_stitch: chain %2d %-8s %5d flops" $index $domain [llength $flops]]
}
close $listing

save_stage scan_stitch
