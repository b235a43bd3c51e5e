source [file join [file dirname [info script]] load.tcl]

read_corner_stage
read_tree_constraints
source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
estimate_parasitics -placement

# DESIGN RULES

repair_design

# SETUP AND HOLD

# Hold repair also pads the SRAM inputs, whose 50 ps hold the typical view gives at
# both corners.
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)

# LEGALIZE

detailed_placement
check_placement -verbose -report_file_name [report_file repair_placement_faults.rpt]
connect_supplies
check_supplies

# SCAN ENABLE

# The enable must still reach its loads through the tree that the stitch stage built.
set enable_net [get_nets -of_objects [get_ports $scan(enable)]]
set direct [llength [get_pins -quiet -of_objects $enable_net -filter "direction == input"]]
puts "scan enable: the port drives $direct pins directly"
if {$direct > $scan(leaf_loads)} {
  error "scan enable drives $direct pins directly, more than a leaf of its tree"
}

# TIMING

estimate_parasitics -placement
report_stage_timing repair

write_stage
