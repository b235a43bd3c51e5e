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

# The clock tree's power follows the period of clk, which must be the grade's
# at which the bench ran.
source scripts/grade_period.tcl
set period [grade_period_ps idle_power.tcl]
set ::env(SIGNOFF_MODE) func
read_sdc constraints/fbc.sdc
check_grade_period idle_power.tcl $period
puts "idle_power.tcl: clk at $period ps"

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

# POWER BY GROUP
# Each standard cell counts in exactly one group. A cell with a clock on an
# output (tree buffers, SRAM clock buffers and every clock gate) is in the clock
# tree, as in the report's Clock row. Other cells go by the first part of their
# instance name. Synthesis and timing repair leave most logic without a unit
# name, so such a cell goes to the unit whose register, gate enable or SRAM
# inputs it feeds, and to the shared group if it feeds more than one unit. A
# name under an instance that the table does not list stops the script. Spare
# cells (spare_c*, the flow's spares stage) form a group of their own, the
# ones that an ECO took included.
set scene [sta::cmd_scene]
set unit_of_prefix {
  u_input              u_input
  u_decide             u_decide
  u_output             u_output
  u_raw_store          u_raw_store
  u_candidates         u_candidates
  u_packer             u_packer
  u_dpcm               u_dpcm
  g_engine             g_engine[*]
  u_ring               u_ring
  u_wake               u_wake
  u_core_reset         reset_synchronizers
  u_ring_reset         reset_synchronizers
  u_core_reset_in_ring reset_synchronizers
  u_ring_reset_in_core reset_synchronizers
}
set group_names {clock_tree u_input u_decide u_output u_raw_store u_candidates u_packer u_dpcm g_engine[*]
  u_ring/ring_clk u_ring/clk u_wake reset_synchronizers spare_cells shared_logic rest}
set optional_groups {u_wake spare_cells shared_logic rest}

# Group by name
set ring_clk_registers {}
foreach cell [all_registers -clock ring_clk -cells] {
  dict set ring_clk_registers $cell 1
}
set macro_cells {}
foreach cell [get_cells * -filter "is_memory == true || is_macro == true"] {
  dict set macro_cells $cell 1
}
set clock_drivers {}
# Fill and tap cells have no Liberty model and draw no power.
set design_cells [get_cells * -filter "liberty_cell != NULL"]
foreach pin [get_pins -of_objects $design_cells -filter "direction == output"] {
  if {[get_property $pin clocks] ne ""} {
    dict set clock_drivers [get_property $pin instance] 1
  }
}

set group_of {}
set sink_cells {}
set unnamed {}
foreach cell $design_cells {
  set name [string map {\\ {}} [get_full_name $cell]]
  set prefix [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $prefix {} prefix
  regsub {_gate$} $prefix {} prefix
  set unit ""
  if {[dict exists $unit_of_prefix $prefix]} {
    set unit [dict get $unit_of_prefix $prefix]
    if {$unit eq "u_ring"} {
      set unit [expr {[dict exists $ring_clk_registers $cell] ? "u_ring/ring_clk" : "u_ring/clk"}]
    }
    dict lappend sink_cells $unit $cell
  } elseif {[string first . $name] >= 0} {
    error "$name lies in no group of the power breakdown"
  }
  if {[dict exists $macro_cells $cell]} {
    continue
  }
  if {[string match spare_c* $name]} {
    dict set group_of $cell spare_cells
  } elseif {[dict exists $clock_drivers $cell]} {
    dict set group_of $cell clock_tree
  } elseif {$unit ne ""} {
    dict set group_of $cell $unit
  } else {
    dict set unnamed $cell {}
  }
}

# Group by the inputs fed
# The walk back from each unit's inputs stops at register clock pins. Scan
# inputs are left out, so that the chains' hold buffers do not join a unit.
dict for {unit cells} $sink_cells {
  set sinks [get_pins -of_objects $cells -filter "direction == input && is_clock != 1 && name != SI && name != SE"]
  if {[llength $sinks] == 0} {
    continue
  }
  foreach cell [get_fanin -to $sinks -flat -only_cells] {
    if {[dict exists $unnamed $cell] && $unit ni [dict get $unnamed $cell]} {
      dict lappend unnamed $cell $unit
    }
  }
}
dict for {cell units} $unnamed {
  switch [llength $units] {
    0 {dict set group_of $cell rest}
    1 {dict set group_of $cell [lindex $units 0]}
    default {dict set group_of $cell shared_logic}
  }
}

# Sums
foreach group $group_names {
  set group_power($group) {0.0 0.0 0.0 0.0}
  set group_clock_pins($group) 0.0
  set group_cells($group) 0
}
dict for {cell group} $group_of {
  set group_power($group) [lmap sum $group_power($group) value [sta::instance_power $cell $scene] {
    expr {$sum + $value}
  }]
  incr group_cells($group)
}

# The sequential, combinational and clock rows of the report
set design [sta::design_power $scene]
set cell_total [expr {[lindex $design 7] + [lindex $design 11] + [lindex $design 15]}]

# Register clock pins
# The tool takes the clock's own activity on an ungated clock pin and ignores
# an annotation there. So every other pin of each register is stilled instead,
# keeping its duty for the state-dependent tables, and what internal power is
# left is the clock pin's.
set registers [lmap cell [all_registers -cells] {
  if {[dict exists $macro_cells $cell]} continue
  set cell
}]
set still_pins {}
foreach pin [get_pins -of_objects $registers -filter "is_clock != 1"] {
  lassign [get_property $pin activity] density duty
  if {$density != 0} {
    dict lappend still_pins $duty $pin
  }
}
dict for {duty duty_pins} $still_pins {
  set_power_activity -pins $duty_pins -density 0 -duty $duty
}
foreach cell $registers {
  set group [dict get $group_of $cell]
  set group_clock_pins($group) [expr {$group_clock_pins($group) + [lindex [sta::instance_power $cell $scene] 0]}]
}

# Report
foreach group $group_names {
  if {$group_cells($group) == 0 && $group ni $optional_groups} {
    error "group $group matches no cell"
  }
}
puts "\nStandard-cell power by group (Watts)"
puts [format "%-22s %6s %12s %12s %12s %12s %12s" Group Cells Internal Switching Leakage Total "Clock pins"]
set all_power {0.0 0.0 0.0 0.0}
set all_clock_pins 0.0
set all_cells 0
foreach group $group_names {
  puts [format "%-22s %6d %12.6e %12.6e %12.6e %12.6e %12.6e" $group $group_cells($group) {*}$group_power($group) \
    $group_clock_pins($group)]
  set all_power [lmap sum $all_power value $group_power($group) {expr {$sum + $value}}]
  set all_clock_pins [expr {$all_clock_pins + $group_clock_pins($group)}]
  incr all_cells $group_cells($group)
}
puts [format "%-22s %6d %12.6e %12.6e %12.6e %12.6e %12.6e" "All groups" $all_cells {*}$all_power $all_clock_pins]
if {abs([lindex $all_power 3] - $cell_total) > 1e-6 * $cell_total} {
  error "the groups add up to [lindex $all_power 3] W against $cell_total W of standard cells"
}
