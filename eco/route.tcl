source flow/load.tcl

read_corner_stage
read_tree_constraints
source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

set block [ord::get_db_block]
set layers [split $route(signal_layers) -]

proc route_changes {} {
  detailed_route -bottom_routing_layer [lindex $::layers 0] -top_routing_layer [lindex $::layers 1]
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "routing left $violations violations"
  }
}

proc extract_wires {} {
  extract_parasitics -ext_model_file $::eco(rules)
  set spef [report_file eco_route.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc misses {} {
  set found {}
  if {[sta::worst_slack -max -corner slow] < $::eco(setup_margin)} {
    lappend found setup
  }
  if {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow]) < $::eco(hold_margin)} {
    lappend found hold
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    lappend found limits
  }
  return $found
}

# ROUTING OF THE CHANGED NETS
route_changes
extract_wires
report_stage_timing eco_routed

# REPAIR BY NEW BUFFERS
# A resized start cell would no longer fit its site beside its locked
# neighbours, so every start cell is kept as it is, and repair may only add
# buffers on the nets around them.
set found [misses]
if {[llength $found] > 0} {
  puts "eco: repairing [join $found {, }] with buffers"
  set start_cells {}
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
  }
  set_dont_touch [get_cells *]
  global_route -start_incremental
  if {"limits" in $found} {
    repair_design
  }
  if {"setup" in $found} {
    repair_timing -setup -setup_margin $eco(setup_margin) -sequence buffer -skip_gate_cloning -skip_pin_swap
  }
  if {"hold" in $found} {
    repair_timing -hold -hold_margin $eco(hold_margin) -skip_gate_cloning -skip_pin_swap
  }
  unset_dont_touch [get_cells *]

  set repaired {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    } else {
      lappend repaired $inst
    }
  }
  detailed_placement
  dict for {name status} $start_cells {
    [$block findInst $name] setPlacementStatus $status
  }
  set rerouted {}
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend rerouted $net
      }
    }
  }
  foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $repaired] buffers added, [llength [lsort -unique $rerouted]] nets routed again"
  global_route -end_incremental
  connect_supplies
  check_supplies
  route_changes
  extract_wires
  report_stage_timing eco_repaired
  set found [misses]
  if {[llength $found] > 0} {
    puts "eco: still missing [join $found {, }]"
  }
}
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
