source [file join [file dirname [info script]] load.tcl]

read_corner_stage
read_constraints
source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

set block [ord::get_db_block]

proc centre {object} {
  set box [$object getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Nets below a clock net, through the tree's buffers, that reach register clock pins.
proc leaf_nets {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } elseif {[[$inst getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
  return $leaves
}

# PORT BUFFERS

# Every port that switches gets a buffer of its own beside its pin, so that no port
# drives or loads logic inside the block directly.
buffer_ports -buffer_cell $cts(port_buffer)
detailed_placement

# ROOT CLOCK GATES

# The gates that stop whole units are moved into a column beside the clock pin on the
# south edge and locked there, so that in idle the trunks out to their units stop too.
# The tree builder then balances each gated branch below its gate.
set clock_port [$block findBTerm $cts(root_clock)]
set root_gates {}
foreach pattern $cts(root_gates) {
  set matched 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] ne [$clock_port getNet]} {
      error "root clock gate [$inst getName] is not clocked straight from $cts(root_clock)"
    }
    lappend root_gates $inst
    incr matched
  }
  if {$matched == 0} {
    error "root clock gate $pattern matches no instance"
  }
}

lassign [centre $clock_port] pin_x pin_y
set row_height [lindex [site_size] 1]
set row $cts(root_gate_row)
foreach gate $root_gates {
  set width [um [[$gate getMaster] getWidth]]
  set y [expr {[um [[$block getCoreArea] yMin]] + $row * $row_height}]
  $gate setLocation [dbu [expr {$pin_x - $width / 2}]] [dbu $y]
  $gate setPlacementStatus PLACED
  incr row
}
detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus LOCKED
  lassign [centre $gate] x y
  puts [format "root clock gate: %s at %.2f %.2f, %.1f um from the %s pin" [$gate getName] $x $y \
          [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $cts(root_clock)]
}

# SRAM CLOCK PINS

# The tree builder gives macros a tree of their own, clocked well ahead of the registers
# around them, which costs hold buffers on every SRAM input. Their clock pins come off
# before the tree and are hung on its register leaves after. Where a clock gate drives
# the SRAM alone, the gate's clock pin is taken off instead and the gate moves with it.
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set lib_pin [lindex [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} {
      continue
    }
    set gate [driver $net]
    if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]
        && [llength [$net getITerms]] == 2} {
      set iterm [[$gate getInst] findITerm CLK]
      set net [$iterm getNet]
    }
    dict lappend macro_clocks [list [$iterm getInst] $net] $iterm
    $iterm disconnect
  }
}
puts "clock tree: [dict size $macro_clocks] SRAM clocks taken off"

# TREE

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) {*}[hook cts_options]

# SRAMS ON THE REGISTER TREE

# Each SRAM gets a buffer of its own beside its clock pin, driven from the input net of
# the leaf buffer nearest to it, so that it is clocked at the leaves' depth. A clock gate
# that drives an SRAM alone goes on that net in place of the buffer, and the buffer comes
# behind the gate.
set sram_buffers 0
proc sram_buffer {input iterms} {
  set block [ord::get_db_block]
  set index [incr ::sram_buffers]
  set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $::cts(sram_buffer)] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centre [lindex $iterms 0]] x y
  $buffer setLocation [dbu [expr {$x - 2.0}]] [dbu $y]
  $buffer setPlacementStatus PLACED
}

dict for {key iterms} $macro_clocks {
  lassign $key inst net
  set pin [centre [lindex $iterms 0]]
  set best {}
  foreach leaf [leaf_nets $net] {
    set leaf_driver [driver $leaf]
    if {$leaf_driver eq "NULL" || ![is_buffer [$leaf_driver getInst]]} {
      continue
    }
    set at [centre [$leaf_driver getInst]]
    set distance [expr {abs([lindex $at 0] - [lindex $pin 0]) + abs([lindex $at 1] - [lindex $pin 1])}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $leaf_driver $distance]
    }
  }
  if {$best eq {}} {
    error "no leaf of the tree on [$net getName] for [$inst getName]"
  }
  set parent [[[[lindex $best 0] getInst] findITerm A] getNet]
  if {[[$inst getMaster] isBlock]} {
    sram_buffer $parent $iterms
  } else {
    foreach iterm $iterms {
      $iterm connect $parent
    }
    set gated [[$inst findITerm GCLK] getNet]
    sram_buffer $gated [lmap iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} { continue } else { set iterm }
    }]
  }
  puts [format "clock tree: %s on %s, %.1f um from the leaf buffer %s" [$inst getName] [$parent getName] \
          [lindex $best 1] [[[lindex $best 0] getInst] getName]]
}

# SMALL CLOCKS

# A port or gate that still drives a few registers directly gets one buffer in between.
set sources {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG* $name]} {
    lappend sources [[$inst findITerm GCLK] getNet]
  }
}
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property $clock sources]] {
    lappend sources [[$block findBTerm [get_full_name $port]] getNet]
  }
}
foreach net $sources {
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock]} {
      incr sinks
    }
  }
  if {$sinks > 0 && $sinks <= $cts(small_clock)} {
    set name [$net getName]
    insert_buffer -net [get_nets $name] -buffer_cell [lindex $cts(buffers) 0] \
      -buffer_name small_clock_buffer -net_name small_clock
    puts "clock tree: $name drove $sinks registers directly and got a buffer"
  }
}

# LEGALIZE

detailed_placement
check_placement -verbose -report_file_name [report_file cts_placement_faults.rpt]
connect_supplies
check_supplies

# TIMING

read_tree_constraints
estimate_parasitics -placement
report_stage_timing cts

write_stage
