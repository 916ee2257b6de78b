read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "detail_place"}]
set folder $::env(FLOW_OUT)/$stage
read_def $folder/$::env(DESIGN_NAME).def

# The supply grid covers the whole core and would hide the cells, so its layers are left out.
set options {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option [list "Misc/Instances/Names" false]
save_image -resolution 0.5 {*}$options $folder/$::env(DESIGN_NAME).png
