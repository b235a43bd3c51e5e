source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] grade_period.tcl]

# SESSION

# One corner a session, as the views were written.
set design $::env(PORT_DESIGN)
set corner $::env(PORT_CORNER)
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "port_timing.tcl: unknown corner $corner"
}

# CLOCKS AND PORT BUDGETS
# Period and setup and hold uncertainty of each clock in ps, clk at the period of
# the grade under check, which the block's constraints read as well. Outside
# delays of the neighbours count from the clock edge at the block's clock pin:
# ports, clock, budget in ps, direction, load in fF.
set period [grade_period_ps port_timing.tcl]
set clock_table [list \
  clk [list $period 25 8] \
  ring_clk {5000 25 8} \
]
set port_budgets {
  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]} clk 320 input {}
  {s_axis_tready} clk 320 output 3
  {m_axis_tready} clk 420 input {}
  {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]} clk 420 output 10
  {ring_in_valid ring_in_data[*] ring_out_ready} ring_clk 2250 input {}
  {ring_in_ready ring_out_valid ring_out_data[*]} ring_clk 2250 output 5
}

proc budget_ports {prefix patterns} {
  set ports {}
  foreach pattern $patterns {
    set found [get_ports -quiet $prefix$pattern]
    if {[llength $found] == 0} {
      error "port_timing.tcl: no port matches $prefix$pattern"
    }
    lappend ports {*}$found
  }
  return $ports
}

# DESIGN

if {$design eq "block"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(FLOW_IN)
  read_spef $::env(PORT_SPEF)

  # The block's own constraints, as the models were written from them, with the
  # port budgets moved from the mean register clock arrival to the clock pin.
  set ::env(SIGNOFF_MODE) func
  set ::env(FBC_NO_DRIVERS) 1
  read_tree_constraints
  check_grade_period port_timing.tcl $period
  set planes {block {}}
  foreach {patterns clock budget direction load} $port_budgets {
    set ports [budget_ports {} $patterns]
    if {$direction eq "input"} {
      unset_input_delay -clock [get_clocks $clock] $ports
      set_input_delay -clock [get_clocks $clock] -max $budget $ports
      set_input_delay -clock [get_clocks $clock] -min 0 $ports
    } else {
      unset_output_delay -clock [get_clocks $clock] $ports
      set_output_delay -clock [get_clocks $clock] -max $budget $ports
      set_output_delay -clock [get_clocks $clock] -min 0 $ports
    }
  }
} elseif {$design eq "soc"} {
  set views $::env(PORT_VIEWS)
  read_lef $tech_lef
  read_lef $views/fbc.lef
  read_liberty $views/fbc_$corner.lib
  read_verilog $::env(PORT_TOP)
  link_design soc_top
  foreach instance {u_plane0 u_plane1} {
    set cell [get_property [get_cells $instance] liberty_cell]
    if {$cell eq "" || [get_name $cell] ne "fbc"} {
      error "port_timing.tcl: $instance is not bound to the timing model"
    }
  }

  # Clocks of the SoC, ideal at the macros' clock pins, and the SoC's own 5% OCV.
  # The models' setup and hold arcs carry the block's derate already, and their
  # clock-to-output arcs take this one.
  foreach {clock figures} $clock_table {
    lassign $figures period setup_uncertainty hold_uncertainty
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks $clock]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  set planes {u_plane0 plane0_ u_plane1 plane1_}
  foreach {instance prefix} $planes {
    foreach {patterns clock budget direction load} $port_budgets {
      set ports [budget_ports $prefix $patterns]
      if {$direction eq "input"} {
        set_input_delay -clock [get_clocks $clock] -max $budget $ports
        set_input_delay -clock [get_clocks $clock] -min 0 $ports
      } else {
        set_output_delay -clock [get_clocks $clock] -max $budget $ports
        set_output_delay -clock [get_clocks $clock] -min 0 $ports
        set_load $load $ports
      }
    }
  }
} else {
  error "port_timing.tcl: unknown design $design"
}

# PORTS
# At each budgeted port the worst setup and hold slack, and what they come to:
# the setup and hold times of an input against the clock edge at the clock pin,
# or the latest and earliest clock-to-output of an output.

proc worst_path {direction port delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_property $path arrival]]
    }
  }
  return $worst
}

proc number {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.2f $value]
}

set out [open $::env(PORT_OUT) w]
# Each side states the periods at which it was timed, which the comparison holds equal.
foreach clock [dict keys $clock_table] {
  puts $out "# period $clock [get_property [get_clocks $clock] period]"
}
puts $out "# design port direction clock setup_slack hold_slack late early"
foreach {instance prefix} $planes {
  foreach {patterns clock budget direction load} $port_budgets {
    lassign [dict get $clock_table $clock] period setup_uncertainty hold_uncertainty
    foreach port [budget_ports $prefix $patterns] {
      lassign [worst_path $direction $port max] setup_slack late_arrival
      lassign [worst_path $direction $port min] hold_slack early_arrival
      if {$setup_slack eq "" || $hold_slack eq ""} {
        set late {}
        set early {}
      } elseif {$direction eq "input"} {
        set late [expr {$period - $setup_uncertainty - $budget - $setup_slack}]
        set early [expr {-$hold_slack - $hold_uncertainty}]
      } else {
        set late $late_arrival
        set early $early_arrival
      }
      set name [string range [get_name $port] [string length $prefix] end]
      puts $out [join [list $instance $name $direction $clock [number $setup_slack] [number $hold_slack] \
        [number $late] [number $early]] " "]
    }
  }
}
close $out
puts "port timing: $design at $corner written to $::env(PORT_OUT)"
