source [file join [file dirname [info script]] load.tcl]

read_corner_stage
read_tree_constraints
source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# GLOBAL ROUTE

foreach {layers adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [report_file congestion.rpt] -verbose

# REPAIR ON GLOBAL ROUTES

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
detailed_placement
global_route -end_incremental
connect_supplies
check_supplies

estimate_parasitics -global_routing
report_stage_timing global_route

set setup [sta::worst_slack -max -corner slow]
set hold [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
if {$setup < $route(setup_limit) || $hold < $route(hold_limit)} {
  error [format "timing on global routes is too far off for detailed routing: setup %.1f ps, hold %.1f ps" $setup $hold]
}

# DETAILED ROUTE

detailed_route -output_drc [report_file route_drc.rpt] \
  -bottom_routing_layer [lindex [split $route(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $route(signal_layers) -] 1]

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
set report [open [report_file route_violations.txt] w]
puts $report $violations
close $report
if {$violations > 0} {
  write_db $::env(FLOW_OUT)_failed.odb
  error "detailed routing left $violations violations, see [report_file route_drc.rpt]"
}

write_stage
