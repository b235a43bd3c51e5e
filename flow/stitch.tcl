source [file join [file dirname [info script]] load.tcl]

read_stage

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Source port of a clock pin's net, and whether a clock gate lies on the way.
proc clock_source {net} {
  set gated 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return [list {} $gated]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list {} $gated]
    }
  }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[[ord::get_db_block] getDataBase] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# FLOPS BY CLOCK

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock gated
  if {$clock ni $scan(clocks)} {
    error "scan register [$inst getName] is clocked from '$clock'"
  }
  lappend flops [list $inst $clock $gated {*}[centre $inst]]
}

# CHAINS

# Each clock's chains take equal strips of its registers from west to east, in the order of
# their pins, and run north along the west half of the strip and back south along the east
# half. Head and tail are the ungated registers nearest the chain's own pins.
set chains {}
set port 0
foreach {clock count} $scan(chains) {
  set members [lsearch -all -inline -index 1 $flops $clock]
  set free [lsearch -all -inline -index 2 $members 0]
  set ports {}
  for {set k 0} {$k < $count} {incr k; incr port} {
    lappend ports [list $port [lindex [port_centre "$scan(in)\[$port\]"] 0]]
  }
  set ports [lsort -real -index 1 $ports]

  set ends {}
  foreach entry $ports {
    set index [lindex $entry 0]
    foreach side [list in out] {
      set pin [port_centre "$scan($side)\[$index\]"]
      set best {}
      foreach flop $free {
        set d [distance [lrange $flop 3 4] $pin]
        if {$best eq {} || $d < [lindex $best 1]} {
          set best [list $flop $d]
        }
      }
      if {$best eq {}} {
        error "clock $clock has too few ungated registers for the ends of its chains"
      }
      set flop [lindex $best 0]
      dict set ends $index $side $flop
      set free [lsearch -all -inline -not -exact $free $flop]
      set members [lsearch -all -inline -not -exact $members $flop]
    }
  }

  set members [lsort -real -index 3 $members]
  set total [llength $members]
  set strip 0
  foreach entry $ports {
    set index [lindex $entry 0]
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set body [lrange $members $first $last]
    set half [expr {[llength $body] / 2}]
    set north [lsort -real -index 4 [lrange $body 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 4 [lrange $body $half end]]
    set order [concat [list [dict get $ends $index in]] $north $south [list [dict get $ends $index out]]]
    lappend chains [list $index $clock [lmap flop $order {lindex $flop 0}]]
    incr strip
  }
}

# STITCHING

# SDFH has only QN, so every stage inverts the shifted data.
set listing [open [report_file scan_chains.txt] w]
set summary {}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index clock order
  set in_port "$scan(in)\[$index\]"
  set out_port "$scan(out)\[$index\]"

  set in_bterm [$block findBTerm $in_port]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "${in_port}_port"]
    $in_bterm connect $in_net
  }
  lassign [centre [lindex $order 0]] x y
  set buffer [new_buffer $scan(port_buffer) "scan_in_buffer_$index" $x $y]
  [$buffer findITerm A] connect $in_net
  set shift_net [odb::dbNet_create $block "scan_in_$index"]
  [$buffer findITerm Y] connect $shift_net

  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $shift_net
    set shift_net [net_of [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # The scan output's buffer, if synthesis left one on a tied net, is rewired; else one is added.
  set out_bterm [$block findBTerm $out_port]
  set out_net [$out_bterm getNet]
  set out_driver [expr {$out_net eq "NULL" ? "NULL" : [driver $out_net]}]
  if {$out_driver ne "NULL" && [string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    set buffer [$out_driver getInst]
    set a [$buffer findITerm A]
    set tied [$a getNet]
    $a disconnect
    $a connect $shift_net
  } else {
    set tied $out_net
    if {$out_net ne "NULL"} {
      $out_bterm disconnect
    }
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $out_bterm connect $out_net
    lassign [centre [lindex $order end]] x y
    set buffer [new_buffer $scan(port_buffer) "scan_out_buffer_$index" $x $y]
    [$buffer findITerm A] connect $shift_net
    [$buffer findITerm Y] connect $out_net
  }
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set tie [driver $tied]
    if {[llength [$tied getITerms]] == 1 && $tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tied
    }
  }

  set head [lindex $order 0]
  set tail [lindex $order end]
  set line [format "chain %2d  %-8s %4d registers  head %s (%.1f um from %s)  tail %s (%.1f um from %s)" \
    $index $clock [llength $order] \
    [$head getName] [distance [centre $head] [port_centre $in_port]] $in_port \
    [$tail getName] [distance [centre $tail] [port_centre $out_port]] $out_port]
  puts $line
  lappend summary $line
  puts $listing "chain $index $clock $in_port $out_port"
  foreach flop $order {
    puts $listing "  [$flop getName]"
  }
}
close $listing
set report [open [report_file scan_summary.txt] w]
puts $report [join $summary \n]
close $report

# SCAN ENABLE TREE

# The enable's loads are split in halves by position, alternately across x and y, into
# groups of at most the given size; each group gets a buffer at its centre, and the
# buffers are grouped again until the port drives a single root buffer.
proc split_groups {loads size vertical} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$vertical ? 2 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size [expr {!$vertical}]] \
                 [split_groups [lrange $sorted $half end] $size [expr {!$vertical}]]]
}

# Buffers and inverter pairs on the enable net are taken out first.
proc enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[enable_loads $output [expr {$inverted ^ ($kind eq "INV")}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$inverted} {
      error "[$iterm getName] takes the inverted scan enable"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set enable_net [[$block findBTerm $scan(enable)] getNet]
$enable_net setDoNotTouch 0
set loads {}
foreach iterm [enable_loads $enable_net 0] {
  $iterm disconnect
  $iterm connect $enable_net
  lassign [centre [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}
puts "scan enable: [llength $loads] loads"
set level 0
set size $scan(leaf_loads)
set master $scan(leaf_buffer)
while {[llength $loads] > 1} {
  set drivers {}
  set group_index 0
  foreach group [split_groups $loads $size 0] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set buffer [new_buffer $master "scan_en_buffer_${level}_$group_index" $x $y]
    set net [odb::dbNet_create $block "scan_en_${level}_$group_index"]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  puts "scan enable level $level: [llength $drivers] buffers of $master"
  set loads $drivers
  set size 16
  set master $scan(trunk_buffer)
  incr level
}
set root [lindex $loads 0 0]
$root disconnect
$root connect $enable_net

connect_supplies

write_stage
