# CORE PERIOD OF A GRADE
# The scripts that time the final layout take the core period of the grade
# they report on from CLK_PERIOD_PS, in ps, which the constraints read as
# well. Without it they stop, since a default would time one grade at the
# other's period.
proc grade_period_ps {script} {
  if {![info exists ::env(CLK_PERIOD_PS)]} {
    error "$script: CLK_PERIOD_PS names no core period in ps; make passes the period of GRADE"
  }
  set period $::env(CLK_PERIOD_PS)
  if {![string is double -strict $period] || $period <= 0} {
    error "$script: CLK_PERIOD_PS is not a period in ps: $period"
  }
  return $period
}

# Once the constraints are read, clk must run at the grade's period.
proc check_grade_period {script period} {
  set clock [get_clocks -quiet clk]
  if {[llength $clock] == 0} {
    error "$script: the constraints define no clock clk"
  }
  set constrained [get_property $clock period]
  if {abs($constrained - $period) > 0.001} {
    error "$script: clk runs at $constrained ps in the constraints, against the grade's $period ps"
  }
}
