source flow/load.tcl
source scripts/grade_period.tcl

# The grade's core period, which the constraints read from CLK_PERIOD_PS too.
set period [grade_period_ps wake_paths.tcl]
read_corner_stage
read_tree_constraints
check_grade_period wake_paths.tcl $period
puts [format "wake: clk at %.1f ps" $period]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(WAKE_SPEF)
}

# WAKE ENABLE PATHS
# From s_axis_tvalid and from the wake logic to the enables of the core's root gates.
set gates {u_input_gate.u_icg u_decide_gate.u_icg u_output_gate.u_icg}
set enables {}
foreach gate $gates {
  set pin [get_pins -quiet $gate/ENA]
  if {[llength $pin] == 0} {
    error "no enable pin on root gate $gate"
  }
  lappend enables $pin
}
set report [report_file $::env(WAKE_REPORT)]
report_checks -path_delay max -corner slow -from [get_ports s_axis_tvalid] -to $enables -digits 1 > $report
report_checks -path_delay min -corner fast -to $enables -digits 1 >> $report
foreach gate $gates pin $enables {
  foreach {delay corner from} [list max slow [get_ports s_axis_tvalid] max slow {} min fast {}] {
    if {$from eq ""} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -to $pin]
      set what "any start"
    } else {
      set paths [find_timing_paths -path_delay $delay -corner $corner -from $from -to $pin]
      set what "s_axis_tvalid"
    }
    if {[llength $paths] == 0} {
      error "no $delay path at $corner to $gate/ENA from $what"
    }
    set path [lindex $paths 0]
    puts [format "wake: %s %s at %s from %s: slack %.1f ps, from %s" $gate $delay $corner $what \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
