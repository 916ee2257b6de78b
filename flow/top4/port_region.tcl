proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# registers that an AXI4 input port reaches at their data pin, or that drive an AXI4
# output port, directly or through one buffer or inverter
set registers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![string match $::env(AXI_PORTS) [$bterm getName]]} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        foreach inst [data_loads $net] {
            dict set registers $inst 1
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                foreach inst [data_loads [[$inst findITerm Y] getNet]] {
                    dict set registers $inst 1
                }
            }
        }
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
        set driver [driver_of [[$inst findITerm A] getNet]]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
    }
    if {[is_register $inst]} {
        dict set registers $inst 1
    }
}
set register_area 0.0
foreach inst [dict keys $registers] {
    set register_area [expr {$register_area + [master_area [$inst getMaster]]}]
}

# a fence at the foot of the channel, tall enough for them at AXI_REGION_DENSITY
set region_height [expr {$register_area / $::env(AXI_REGION_DENSITY) / ($channel_x2 - $channel_x1)}]
set region_height [expr {ceil($region_height / $row_height) * $row_height}]
set region [odb::dbRegion_create $block axi_port_registers]
odb::dbBox_create $region [dbu $channel_x1] 0 [dbu $channel_x2] [dbu $region_height]
set group [odb::dbGroup_create $region axi_port_registers]
foreach inst [dict keys $registers] {
    $group addInst $inst
}
puts [format "pins: %d AXI4 port registers (%.1f um2) fenced in %.2f x %.2f um at the foot of the channel" \
    [dict size $registers] $register_area [expr {$channel_x2 - $channel_x1}] $region_height]
