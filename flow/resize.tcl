source [file join [file dirname [info script]] common.tcl]
open_stage scan_stitch

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# The functional constraints hold scan_en by case analysis, which would keep its net
# from being buffered, so the repair runs with the enable free. A level may free more
# ports held at 0 (REPAIR_FREE_PORTS).
set free_ports $::env(SCAN_ENABLE)
if {[info exists ::env(REPAIR_FREE_PORTS)]} {
    set free_ports $::env(REPAIR_FREE_PORTS)
}
unset_case_analysis [get_ports $free_ports]
buffer_ports
repair_design
set_case_analysis 0 [get_ports $free_ports]

# Setup repair aims at the margin that the kit update's wire capacitance will take.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ECO_MARGIN_PS)
buffer_bare_ports

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage resize
