source [file join [file dirname [info script]] settings.tcl]

set_thread_count $flow(threads)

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
