source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, macros and pins, without the supply straps that would hide them.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/*" "Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(FLOW_PICTURE_WIDTH) {*}$options $::env(FLOW_PICTURE)
