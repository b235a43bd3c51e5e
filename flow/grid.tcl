source [file join [file dirname [info script]] load.tcl]

read_stage

# SUPPLY NETS

connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID

define_pdn_grid -name core -pins $grid(pin_layer)
foreach layer $grid(rails) {
  add_pdn_stripe -grid core -layer $layer -width $grid(rail_width) -followpins
}
foreach layer {M5 M6 M8 M9} {
  dict with grid($layer) {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -spacing $spacing
  }
}
foreach connect $grid(connects) {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq {}} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# MACRO GRIDS

# The core's M5 straps run over the stores, which block only M1 to M4, and cross their M4
# supply pins; the regfiles get denser M5 straps of their own.
define_pdn_grid -name regfiles -macro -cells $regfile_master -halo $grid(regfile_halo)
dict with grid(regfile_M5) {
  add_pdn_stripe -grid regfiles -layer M5 -width $width -pitch $pitch -offset $offset -spacing $spacing
}
add_pdn_connect -grid regfiles -layers $grid(macro_connect)
add_pdn_connect -grid regfiles -layers {M5 M6}

define_pdn_grid -name stores -macro -default -halo $macros(halo)
add_pdn_connect -grid stores -layers $grid(macro_connect)

# Vias left out where a strap only grazes the end of a cut rail are listed; the
# connectivity check below fails if any shape is left hanging.
file delete [report_file grid_failed_vias.rpt]
pdngen -failed_via_report [report_file grid_failed_vias.rpt]

# CHECKS

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file grid_$net.rpt]
}
check_supplies

write_stage
