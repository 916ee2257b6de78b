# The hub's functional constraints are the released ones at the 868 ps core period. The lanes
# are timed by their own timing models.
set core_period 868
source [file join [file dirname [info script]] func.sdc]
