foreach name {RESET_LIBERTY RESET_NETLIST RESET_SDC RESET_PERIOD_PS RESET_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "RESET BOUNDS FAIL: $name is not set"
    exit 1
  }
}

# DESIGN
foreach library $::env(RESET_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(RESET_NETLIST)
link_design fbc

# The constraints read the mode and the grade's period from these.
set ::SIGNOFF_MODE func
set ::CLK_PERIOD_PS $::env(RESET_PERIOD_PS)
read_sdc $::env(RESET_SDC)

# RESET PORTS AND SYNCHRONIZERS
# A synchronizer is the instance above the flops whose asynchronous pins a
# reset port reaches. Flattened names keep it as the prefix before the last dot.
# A path end lives only until the next search, so its figures are copied out.
set async_pins {}
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] 1
}
set failures {}
set pairs {}
foreach port {rst_n ring_rst_n} {
  if {[llength [get_ports -quiet $port]] == 0} {
    lappend failures "$port: no such port"
    continue
  }
  set found 0
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
                 -group_path_count 1000 -endpoint_path_count 1] {
    set pin_name [get_full_name [$end pin]]
    if {![dict exists $async_pins $pin_name]} {
      continue
    }
    set instance [string range $pin_name 0 [expr {[string last . $pin_name] - 1}]]
    set clock [$end target_clk]
    set entry [dict create pin $pin_name constrained [expr {![$end is_unconstrained] && [$end is_path_delay]}] \
      clock "" period 0.0 required [sta::time_sta_ui [$end data_required_time]]]
    if {$clock ne "NULL"} {
      dict set entry clock [get_name $clock]
      dict set entry period [get_property $clock period]
    }
    dict lappend pairs [list $port $instance] $entry
    incr found
  }
  if {$found == 0} {
    lappend failures "$port: reaches the asynchronous pin of no flop"
  }
}

# BOUNDS
# The port's input delay counts from its clock edge, so what a reset has from
# the pin to the clear pins is the required time less that delay.
set report [open $::env(RESET_REPORT) w]
foreach pair [lsort -index 1 [dict keys $pairs]] {
  lassign $pair port instance
  set worst ""
  foreach entry [dict get $pairs $pair] {
    dict with entry {}
    if {!$constrained} {
      lappend failures "$port -> $instance: the path to $pin has no max delay"
      continue
    }
    if {$clock eq ""} {
      lappend failures "$port -> $instance: $pin is clocked by no clock"
      continue
    }
    sta::with_output_to_variable text \
      [list report_checks -from [get_ports $port] -to [get_pins $pin] -path_delay max -format full -digits 3]
    if {![regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+\S+\s+input external delay} $text -> input_delay]} {
      lappend failures "$port -> $instance: no input delay in the path to $pin"
      continue
    }
    set budget [expr {$required - $input_delay}]
    puts $report [format "%-10s %-22s %-44s %-8s required %8.1f input delay %7.1f budget %7.1f period %7.1f" \
      $port $instance $pin $clock $required $input_delay $budget $period]
    if {$worst eq "" || $budget > [lindex $worst 0]} {
      set worst [list $budget $period $clock $required $input_delay]
    }
  }
  if {$worst eq ""} {
    continue
  }
  lassign $worst budget period clock required input_delay
  set line [format "%s -> %s (%s): required %.1f ps less input delay %.1f ps gives %.1f ps against a period of %.1f ps" \
    $port $instance $clock $required $input_delay $budget $period]
  if {$budget > $period} {
    lappend failures "$line, over by [format %.1f [expr {$budget - $period}]] ps"
  } else {
    puts "reset bounds: $line"
  }
}
close $report

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "reset bounds: FAIL $failure"
  }
  puts "RESET BOUNDS FAIL: [llength $failures] of the reset paths above"
  exit 1
}
puts "RESET BOUNDS PASS: [dict size $pairs] pairs of reset port and synchronizer"
exit 0
