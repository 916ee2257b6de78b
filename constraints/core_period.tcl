# core clock period in ps
# A speed grade's own constraints set core_period first and then read the mode's file.
if {![info exists core_period]} {
    set core_period 868
}
