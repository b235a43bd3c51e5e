source [file join [file dirname [info script]] load.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top_module

set block [ord::get_db_block]

# CORE SIZE

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width [lindex [site_size] 0]
set step $floorplan(step)

if {[llength $floorplan(core)] == 2} {
  lassign $floorplan(core) core_width core_height
  set core_target [expr {$core_width * $core_height}]
} else {
  set core_target [expr {($cell_area * (1.0 + $floorplan(scan_allowance)) + $macro_area) / $floorplan(utilization)}]
  set core_height [expr {$step * round(sqrt($core_target / $floorplan(aspect)) / $step)}]
  set core_width [expr {$site_width * round($core_target / $core_height / $site_width)}]
}

set margin $floorplan(margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set summary [list \
  [format "cell area        %9.1f um2" $cell_area] \
  [format "macro area       %9.1f um2" $macro_area] \
  [format "scan allowance   %9.2f" $floorplan(scan_allowance)] \
  [format "core target      %9.1f um2 at %.0f%%" $core_target [expr {100 * $floorplan(utilization)}]] \
  [format "core             %9.3f x %.3f um (%.1f um2, aspect %.3f)" $core_width $core_height \
     [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]] \
  [format "die              %9.3f x %.3f um" $die_width $die_height] \
  [format "utilization      %9.1f%% with scan allowance" \
     [expr {100 * ($cell_area * (1.0 + $floorplan(scan_allowance)) + $macro_area) / ($core_width * $core_height)}]]]
puts [join $summary \n]
set report [open [report_file floorplan.txt] w]
puts $report [join $summary \n]
close $report

# ROWS AND TRACKS

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tracks_script

write_stage
