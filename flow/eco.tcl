source [file join [file dirname [info script]] load.tcl]

read_corner_stage
read_tree_constraints
source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

proc extract_wires {} {
  extract_parasitics -ext_model_file $::eco(rules)
  set spef [report_file eco.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc timing_misses {} {
  set misses {}
  if {[sta::worst_slack -max -corner slow] < 0} {
    lappend misses setup
  }
  if {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow]) < 0} {
    lappend misses hold
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    lappend misses limits
  }
  return $misses
}

# TIMING ON EXTRACTED WIRES

extract_wires
report_stage_timing routed
set misses [timing_misses]

# REPAIR IN PLACE

# Only the nets that the repairs touch are routed again, and the others keep their wires.
if {[llength $misses] > 0} {
  puts "eco: repairing [join $misses {, }]"
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco(setup_margin)
  repair_timing -hold -hold_margin $eco(hold_margin)
  detailed_placement
  global_route -end_incremental
  connect_supplies
  check_supplies
  detailed_route -bottom_routing_layer [lindex [split $route(signal_layers) -] 0] \
    -top_routing_layer [lindex [split $route(signal_layers) -] 1]
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    error "routing after the repair left $violations violations"
  }
  extract_wires
  set misses [timing_misses]
} else {
  puts "eco: nothing to repair"
}

report_stage_timing eco
if {[llength $misses] > 0} {
  puts "eco: still missing [join $misses {, }]"
}

write_stage
