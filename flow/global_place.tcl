source [file join [file dirname [info script]] common.tcl]
open_stage pins

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Cells drawn toward the far ends of the channels stand where no row is left.
# They are legalized now, so that stitching and repair see where they will stand.
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
