source [file join [file dirname [info script]] .. .. .. .. flow common.tcl]

# A fast model of the frozen release whose arcs come from the slow corner, as in a session
# with both corners loaded where the slow one is taken for the model.
set folder $::env(BAD_MODEL_OUT)
set views $out_root/handoff
file mkdir $folder

define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat [read_list $::env(TECH_DIR)/$corner.libs] [read_list $::env(TECH_DIR)/macros.libs]] {
        read_liberty -corner $corner $lib
    }
}
read_db $out_root/final/$design.odb
set ::clock_tree_built 1
read_sdc $views/constraints_FF/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $views/${design}_FF.spef
write_timing_model -corner SS -library_name ${design}_FF $folder/${design}_FF.lib
