source [file join [file dirname [info script]] .. common.tcl]
read_libraries
read_db $out_root/$::env(PLACED_STAGE)/$design.odb
set ::clock_tree_built 1
read_constraints

# The estimate passes over ideal clock nets and nets that case analysis holds constant, so the
# tree is propagated and the test ports are set free, because the flat sessions time both modes.
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports -quiet {scan_en test_mode}]

# The layer values are one set for both corners, so the slow and the fast corner read one file.
set folder $::env(PLACED_OUT)
file mkdir $folder
estimate_parasitics -placement -spef_file $folder/SS.spef
file copy -force $folder/SS.spef $folder/FF.spef
write_verilog $folder/placed.v
report_parasitic_annotation -report_unannotated > $folder/unannotated.txt
puts "placed parasitics: $design from $::env(PLACED_STAGE)"
