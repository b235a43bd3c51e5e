source flow/settings.tcl

# LIBRARIES
# Power is taken at the typical corner, as sign-off takes it. The macros have
# one view only.
foreach lib $slow_libs {
  set typical [string map {_SS_ _TT_} $lib]
  if {![file exists $typical]} {
    error "no typical view beside $lib"
  }
  read_liberty $typical
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# DESIGN
if {[info exists ::env(POWER_DEF)] && $::env(POWER_DEF) ne ""} {
  read_def $::env(POWER_DEF)
  set placed 1
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $top_module
  set placed 0
}

set ::env(SIGNOFF_MODE) func
read_sdc constraints/fbc.sdc

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {$placed} {
  source $rc_script
  estimate_parasitics -placement
}

# ACTIVITY
# A net-level record gives its toggle density and duty to every pin on the
# net, since the simulator records nets and not the pins of cells.
set activity $::env(POWER_ACTIVITY)
switch -glob $activity {
  *.saif {
    read_saif -scope $::env(POWER_SCOPE) $activity
  }
  *.vcd {
    read_vcd -scope $::env(POWER_SCOPE) -nets $activity
  }
  *.tcl {
    source $activity
  }
  default {
    error "activity must be SAIF, VCD or an annotation script: $activity"
  }
}
if {[array exists net_activity]} {
  set annotated 0
  foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists net_activity($name)]} {
      continue
    }
    set net_pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == false"]
    if {[llength $net_pins] > 0} {
      lassign $net_activity($name) density duty
      set_power_activity -pins $net_pins -density $density -duty $duty
      incr annotated
    }
  }
  foreach port [get_ports -quiet *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[get_property $port direction] eq "input" && [info exists net_activity($name)]} {
      lassign $net_activity($name) density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  puts "nets annotated: $annotated of [array size net_activity] recorded"
}
report_activity_annotation

# POWER
report_power -digits 6
