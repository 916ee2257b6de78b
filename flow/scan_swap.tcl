source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# functional flops become mux-scan flops of the same drive and Vt
set swapped [dict create]
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        lappend unscanned [list [$inst getName] $master]
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
    puts [format "scan_swap: %6d %s" $count $master]
}
file mkdir $out_root/scan_swap
set listing [open $out_root/scan_swap/unscanned.txt w]
foreach item [lsort -index 0 -dictionary $unscanned] {
    puts $listing [join $item " "]
}
close $listing
puts "scan_swap: [llength $unscanned] flops stay out of the chains"

save_stage scan_swap
