source [file join [file dirname [info script]] load.tcl]

read_stage

# Placed timing is judged in the functional mode at the slow corner, the only one loaded.
set ::SIGNOFF_MODE func
read_constraints
source $rc_script
estimate_parasitics -placement

# CONSTRAINED ENDPOINTS

tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock}
set unconstrained [string trim $unconstrained]
if {$unconstrained ne ""} {
  set report [open [report_file placed_unconstrained.rpt] w]
  puts $report $unconstrained
  close $report
  error "timing is not constrained everywhere:\n[string range $unconstrained 0 2000]"
}

# REPORTS

report_checks -path_delay max -group_path_count $timing(paths) -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file placed_setup.rpt]
report_checks -path_delay min -group_path_count $timing(paths) -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > [report_file placed_hold.rpt]
report_checks -path_delay max -group_path_count 200 -format end > [report_file placed_endpoints.rpt]

set summary [open [report_file placed_timing.txt] w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold  WNS %.1f ps, TNS %.1f ps (ideal clocks)" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary "\nworst path of each group:"
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  puts $summary [format "  %8.1f ps  %-9s %s -> %s" [get_property $path slack] \
    [expr {$clock eq "" ? "-" : [get_name $clock]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $summary "\nworst $timing(paths) endpoints:"
set paths [find_timing_paths -path_delay max -group_path_count $timing(paths) -sort_by_slack]
set paths [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
foreach path [lrange $paths 0 [expr {$timing(paths) - 1}]] {
  puts $summary [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
