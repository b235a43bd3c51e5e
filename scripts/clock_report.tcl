source [file join [file dirname [info script]] .. flow load.tcl]

read_corner_stage
read_tree_constraints
source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
if {[design_is_routed]} {
  extract_parasitics -ext_model_file $eco(rules)
  set spef [report_file clock_report.spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

# Latency of the rising edge at a clock pin, midway between early and late, in one corner.
proc latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# PORT REGISTERS

# Registers that a stream or ring port reaches, or that reach one, without another register
# between. Clocks, resets and scan controls are left out.
set stream_ports [get_ports {s_axis_* m_axis_* ring_in_* ring_out_*}]
set port_clock_pins {}
foreach port $stream_ports {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side startpoint
  }
  foreach path $paths {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
      dict set port_clock_pins [get_full_name $clock_pin] 1
    }
  }
}

# LATENCY AND SKEW

# The spread between the register clock pins of one clock is held to the bound that the
# tree builder is given. SRAM clock pins hang below the register leaves and are only listed.
set failures {}
set worst_spread 0.0

set lines [list "Clock tree of $::env(FLOW_IN), $wires wires" ""]
lappend lines [format "%-9s %-5s %6s %9s %9s %9s %9s %11s %9s" clock corner sinks min mean max spread \
  "port spread" "max slew"]
set macro_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set sram_pins {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [list $regfile_master $store_master]} {
      lappend sram_pins $pin
    } else {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    lappend failures "$name reaches no register clock pin"
    continue
  }
  foreach corner {slow fast} {
    set values {}
    set port_values {}
    set slew 0.0
    foreach pin $registers {
      set value [latency $pin $name $corner]
      if {$value eq {}} {
        continue
      }
      lappend values $value
      if {[dict exists $port_clock_pins [get_full_name $pin]]} {
        lappend port_values $value
      }
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    set missing [expr {[llength $registers] - [llength $values]}]
    if {$missing > 0} {
      lappend failures "$name at $corner: $missing of [llength $registers] register clock pins have no arrival"
    }
    if {[llength $values] == 0} {
      continue
    }
    lassign [summary $values] low mean high
    set spread [expr {$high - $low}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    if {$spread > $check(clock_spread_max)} {
      lappend failures [format "%s at %s spreads %.1f ps, over the %.1f ps limit" $name $corner $spread $check(clock_spread_max)]
    }
    set port_spread 0.0
    foreach value $port_values {
      set port_spread [expr {max($port_spread, abs($value - $mean))}]
    }
    lappend lines [format "%-9s %-5s %6d %9.1f %9.1f %9.1f %9.1f %11.1f %9.1f" $name $corner [llength $values] \
      $low $mean $high $spread $port_spread $slew]
    foreach pin $sram_pins {
      set value [latency $pin $name $corner]
      if {$value ne {}} {
        lappend macro_lines [format "%-52s %-5s %9.1f %+9.1f %9.1f" [get_full_name $pin] $corner $value \
          [expr {$value - $mean}] [get_property $pin slew_max_rise]]
      }
    }
  }
}

# Registers whose clock pin carries no clock at all are missed by the loop above.
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}
if {$unclocked > 0} {
  lappend failures "register clock pins without a clock: $unclocked"
}

if {[llength $failures] == 0} {
  lappend lines [format "CLOCK TREE PASS: spread at most %.1f ps, the limit is %.1f ps" $worst_spread $check(clock_spread_max)]
}
foreach failure $failures {
  lappend lines "CLOCK TREE FAIL: $failure"
}
lappend lines "" "Latency and spread in ps at register clock pins, each the mean of early and late."
lappend lines "Port spread is the largest distance of a port register from the mean; max slew is the worst over corners."

lappend lines "" [format "%-52s %-5s %9s %9s %9s" "SRAM clock pin" corner latency "to mean" "max slew"]
lappend lines {*}$macro_lines

# CLOCK GATES

lappend lines "" [format "%-52s %9s %9s" "clock gate" slow fast]
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  lappend lines [format "%-52s %9.1f %9.1f" [get_full_name $pin] [latency $pin $clock slow] [latency $pin $clock fast]]
}

# SKEW AS THE TIMER SEES IT

lappend lines ""
foreach corner {slow fast} {
  foreach side {setup hold} {
    with_output_to_variable text [list report_clock_skew -$side -scenes $corner -digits 1]
    lappend lines "report_clock_skew -$side, $corner:" [string trim $text] ""
  }
}

set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
        && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr buffers
    }
  }
}
lappend lines "clock buffers and inverters: $buffers"

set report [open [report_file $::env(CLOCK_REPORT)] w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures] > 0} {
  puts [join [lmap failure $failures {string cat "CLOCK TREE FAIL: " $failure}] \n]
  exit 1
}
