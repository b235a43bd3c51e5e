source flow/settings.tcl

# LIBRARIES
# The standard cells at the corner asked for. The macros have one view only and
# are left out of the figure.
set corner $::env(LEAKAGE_CORNER)
if {$corner ni {TT FF SS}} {
  error "leakage.tcl: unknown corner $corner"
}
foreach lib $slow_libs {
  set view [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $view]} {
    error "no $corner view beside $lib"
  }
  read_liberty $view
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LEAKAGE_DEF)

# REPORT
# Leakage does not depend on activity, so the default activity serves.
set ::env(SIGNOFF_MODE) func
read_sdc constraints/fbc.sdc
tee -variable power_log {report_power -digits 6}
set groups {}
foreach line [split $power_log \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group $leakage
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    error "leakage.tcl: no $group row in the power report"
  }
}
set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
puts [format "leakage: %s standard cells %.3f uW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f uW" \
  $corner [expr {$cells * 1e6}] [expr {[dict get $groups Sequential] * 1e6}] \
  [expr {[dict get $groups Combinational] * 1e6}] [expr {[dict get $groups Clock] * 1e6}] \
  [expr {[dict get $groups Macro] * 1e6}]]

# SPARES
# The spare cells' own share, untaken and taken alike, from the per-instance report.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells] > 0} {
  tee -variable spare_log [list report_power -instances $spare_cells -digits 9]
  set spare_leakage 0.0
  set counted 0
  foreach line [split $spare_log \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+spare_\S+\s*$} $line -> internal switching leakage total]} {
      set spare_leakage [expr {$spare_leakage + $leakage}]
      incr counted
    }
  }
  if {$counted != [llength $spare_cells]} {
    error "leakage.tcl: $counted of [llength $spare_cells] spare cells read from the power report"
  }
  puts [format "leakage: %s spare cells %.3f uW (%d cells)" $corner [expr {$spare_leakage * 1e6}] $counted]
}
