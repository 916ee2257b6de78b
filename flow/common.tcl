set design $::env(DESIGN_NAME)
set out_root $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

proc read_list {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set items {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line] || [string match //* $line]} {
            continue
        }
        lappend items $line
    }
    return $items
}

proc read_libraries {} {
    foreach list $::env(LIB_LISTS) {
        foreach lib [read_list $list] {
            read_liberty $lib
        }
    }
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(LAYER_RC)
    set_dont_use [read_list $::env(DONT_USE_LIST)]
    # Synthesis must not map to scan flops, but the ones that the swap puts in may be resized.
    unset_dont_use [get_lib_cells */SDFH*]
}

# open the database that an earlier stage saved
proc open_stage {stage} {
    read_libraries
    read_db $::out_root/$stage/$::design.odb
    read_constraints
}

proc save_stage {stage} {
    file mkdir $::out_root/$stage
    write_db $::out_root/$stage/$::design.odb
    write_def $::out_root/$stage/$::design.def
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
    return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the inner corner of the L, where the notch meets the core
proc notch_corner {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            return [list [microns $x] [microns $y]]
        }
    }
    error "the die is not an L"
}

# Rows are removed as well as blocked, because tapcell would otherwise put
# taps and end caps into the blocked area.
proc keep_out {x1 y1 x2 y2} {
    if {$x2 - $x1 < 0.001 || $y2 - $y1 < 0.001} {
        return
    }
    set block [ord::get_db_block]
    create_blockage -region [list $x1 $y1 $x2 $y2]
    set left [dbu $x1]
    set bottom [dbu $y1]
    set right [dbu $x2]
    set top [dbu $y2]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMin] >= $right || [$box xMax] <= $left} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set first [lindex $origin 0]
        set last [expr {$first + [$row getSiteCount] * $step}]
        set y [lindex $origin 1]
        odb::dbRow_destroy $row
        set count [expr {($left - $first) / $step}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_a $site $first $y $orient HORIZONTAL $count $step
        }
        set start [expr {$first + (($right - $first + $step - 1) / $step) * $step}]
        set count [expr {($last - $start) / $step}]
        if {$count > 0} {
            odb::dbRow_create $block ${name}_b $site $start $y $orient HORIZONTAL $count $step
        }
    }
}

# An input port meets logic only through a buffer of its own. Setup repair may take out a
# buffer that placement put at a port, which buffer_ports had then taken as the port's
# buffer, so each repair stage puts one back where an input port's net reaches anything
# else. Clock ports are left to the tree builder.
proc buffer_bare_ports {} {
    set clocks $::env(CLOCK_PORTS)
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clocks} {
            continue
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            continue
        }
        if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
            set master [[[lindex $iterms 0] getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                continue
            }
        }
        lappend bare [$net getName]
    }
    foreach name $bare {
        insert_buffer -net [get_nets $name] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer
    }
    puts "buffer_bare_ports: [llength $bare] input ports given a buffer"
}

# Liberty of the hardened blocks that a level places, one list a corner in BLOCK_LIB_DIR;
# none where the setting is absent
proc block_libraries {corner} {
    if {![info exists ::env(BLOCK_LIB_DIR)] || $::env(BLOCK_LIB_DIR) eq ""} {
        return {}
    }
    return [read_list $::env(BLOCK_LIB_DIR)/$corner.libs]
}
