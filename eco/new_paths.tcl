source flow/load.tcl

read_corner_stage
read_tree_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Paths that start, pass or end at a cell that the ECO added.
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "eco1_*" $name] || [string match "*force_raw*" $name]} {
    lappend added $name
  }
}
set eco_pins {}
foreach name $added {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    lappend eco_pins $pin
  }
}
set report [report_file eco_new_paths.rpt]
puts "eco: [llength $added] added cells"
report_checks -path_delay max -corner slow -through $eco_pins -group_path_count 3 -digits 1 > $report
report_checks -path_delay min -corner fast -through $eco_pins -group_path_count 3 -digits 1 >> $report
foreach {delay corner} {max slow min fast} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $eco_pins -group_path_count 1] 0]
  puts [format "eco: worst %s path through new cells at %s: %.1f ps, %s to %s" $delay $corner \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
