source flow/load.tcl

# SESSION
# Setup at the slow corner in the functional mode, at the period that the
# constraints take from CLK_PERIOD_PS. A placed database is timed with ideal
# clocks and placement parasitics, a routed one with its clock tree and SPEF.
read_stage
set ::SIGNOFF_MODE func
if {[info exists ::env(ENDPOINT_SPEF)] && $::env(ENDPOINT_SPEF) ne ""} {
  read_tree_constraints
  read_spef $::env(ENDPOINT_SPEF)
  set parasitics "routed, $::env(ENDPOINT_SPEF)"
} else {
  read_constraints
  source $rc_script
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}
set count $::env(ENDPOINT_COUNT)

# WORST ENDPOINTS
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lsort -real -increasing -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack] ? 1 : 0}
}}} $paths]
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]

set out [open $::env(ENDPOINT_OUT) w]
puts $out "# period $::env(CLK_PERIOD_PS) ps, $parasitics"
puts $out [format "# setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [llength $failing]]
puts $out "slack_ps\tstart_clock\tend_clock\tstartpoint\tendpoint"
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
