source [file join [file dirname [info script]] load.tcl]

read_stage
read_constraints
source $rc_script
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# PLACEMENT

global_placement -incremental -timing_driven -density $place(density)

# The fences of global placement end here, so that repair and legalization place freely.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
connect_supplies

# CHECKS

check_placement -verbose -report_file_name [report_file placement_faults.rpt]
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file grid_$net.rpt]
}

# SUPPLY DROP

# A first look at the static drop, with the macros at sign-off power and the cells at the
# slow corner's supply and default activity.
foreach {layer resistance} $grid(layer_rc) {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $grid(macro_power_mw) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $grid(macro_power_mw) $master] * 1e-3}]
  }
}
set supply $grid(slow_volts)
set report [open [report_file placed_ir_drop.txt] w]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -source_type FULL -voltage_file [report_file ir_$net.csv]
  set csv [open [report_file ir_$net.csv]]
  set rows [lrange [split [read $csv] \n] 1 end]
  close $csv
  set worst 0.0
  set where {}
  foreach row $rows {
    set fields [split $row ,]
    if {[llength $fields] < 6} {
      continue
    }
    set drop [expr {abs([lindex $fields 5] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 4]
    }
  }
  set percent [expr {100.0 * $worst / $supply}]
  set line [format "%s  %.1f mV (%.2f%% of %.2f V) at %s" $net [expr {1e3 * $worst}] $percent $supply $where]
  puts $line
  puts $report $line
  if {$percent > $grid(ir_limit_pct)} {
    close $report
    error [format "%s drops %.2f%%, over the %.1f%% limit" $net $percent $grid(ir_limit_pct)]
  }
}
close $report

write_stage

# Taps and end cells have no logic, so the netlist for the equivalence check leaves them out.
write_verilog -remove_cells [list $tap_master] $::env(FLOW_OUT).v
