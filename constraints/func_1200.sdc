# 1.2 GHz speed grade, functional mode
set core_period 833
source [file join [file dirname [info script]] func.sdc]
