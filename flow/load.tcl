source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_stage {} {
  read_libraries
  read_db $::env(FLOW_IN)
}

proc write_stage {} {
  write_db $::env(FLOW_OUT).odb
  write_def $::env(FLOW_OUT).def
}

proc report_file {name} {
  file mkdir $::env(FLOW_REPORTS)
  return [file join $::env(FLOW_REPORTS) $name]
}

# Fails where a constraint names an object that does not exist.
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
  set misses [regexp -all -line -inline {^.*not found.*$} $sdc_log]
  if {[llength $misses] > 0} {
    error "constraints name [llength $misses] objects that do not exist:\n[join $misses \n]"
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$iterm getName]
      }
    }
  }
  if {[llength $unconnected] > 0} {
    error "[llength $unconnected] supply pins are on no net, such as [lrange $unconnected 0 4]"
  }
}

proc site_size {} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::site]
    if {$found ne "NULL" && $found ne ""} {
      return [list [um [$found getWidth]] [um [$found getHeight]]]
    }
  }
  error "site $::site is in no library"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CORNERS

# From the clock tree on, setup is timed at the slow corner and hold at the fast one
# as well. The SRAMs' single typical view is read into both.
proc read_corner_libraries {} {
  define_corners slow fast
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc read_corner_stage {} {
  read_corner_libraries
  read_db $::env(FLOW_IN)
}

# Behind the tree the clocks are propagated, and the port budgets count from the
# registers' mean clock arrival, as at sign-off.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Cells without taps and fill, and utilization as cells, taps and macros over the core.
proc design_area {} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used_area [expr {$used_area + $area}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  return [format "%d cells, %.1f um2 of cells, utilization %.1f%%" $cells $cell_area [expr {100 * $used_area / $core_area}]]
}

proc report_stage_timing {stage} {
  set lines [list \
    [format "setup WNS %7.1f ps  TNS %9.1f ps  (slow)" \
       [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]] \
    [format "hold  WNS %7.1f ps  TNS %9.1f ps  (fast)" \
       [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]] \
    [format "hold  WNS %7.1f ps  TNS %9.1f ps  (slow)" \
       [sta::worst_slack -min -corner slow] [sta::total_negative_slack -min -corner slow]] \
    [format "slew %d, capacitance %d, fanout %d violations" [sta::max_slew_violation_count] \
       [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]] \
    [design_area]]
  puts [join $lines \n]
  set report [open [report_file ${stage}_timing.txt] w]
  puts $report [join $lines \n]
  close $report
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > [report_file ${stage}_setup.rpt]
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > [report_file ${stage}_hold.rpt]
}

# TOOL HOOKS

# A tool may add steps or options of its own from the file named in FLOW_HOOKS. A hook
# that is not defined there does nothing and adds no options.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc hook {name args} {
  if {[info commands ::hook_$name] eq ""} {
    return {}
  }
  return [::hook_$name {*}$args]
}
