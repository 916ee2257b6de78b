# 1.2 GHz speed grade, scan shift mode
set core_period 833
source [file join [file dirname [info script]] shift.sdc]
