source [file join [file dirname [info script]] load.tcl]

read_stage

set block [ord::get_db_block]
set db [$block getDataBase]
lassign [site_size] site_width row_height
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc unit_of {name} {
  return [lindex [split $name .] 0]
}

proc master_width {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name is in no library"
  }
  return [um [$master getWidth]]
}

# REGISTERS AND THEIR CLOCKS

# Before the tree, a register's clock pin sits on the clock port's net or on the
# output of its unit's clock gate.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set unit [unit_of [$inst getName]]
  lappend registers [list $x $y $unit]
}
puts "spares: [llength $registers] registers"

# A core unit's spare flop takes the output of the gate that clocks its control registers.
proc unit_clock {unit} {
  if {![dict exists $::spares(flop_gates) $unit]} {
    error "no clock gate is named for the spare flops of $unit"
  }
  set gate [[ord::get_db_block] findInst [dict get $::spares(flop_gates) $unit]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[dict get $::spares(flop_gates) $unit] is no clock gate"
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate [$gate getName] drives nothing"
  }
  return $net
}

# OBSTACLES

# Macros with their halos and hard blockages keep clusters out. Soft blockages, the
# keep-outs of global placement, may take spares.
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo $macros(halo)
    lappend obstacles [list [expr {[um [$box xMin]] - $halo - $macros(pin_channel)}] [expr {[um [$box yMin]] - $halo}] \
      [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc blocked {x y} {
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# CLUSTER COUNT

set gate_width 0.0
foreach master $spares(gates) {
  set gate_width [expr {$gate_width + [master_width $master]}]
}
set gate_area [expr {$gate_width * $row_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set wanted [expr {int(ceil($spares(area_share) * $cell_area / $gate_area))}]
puts [format "spares: %.1f um2 of cells, %.3f um2 of gates a cluster, %d clusters wanted" $cell_area $gate_area $wanted]

# ANCHORS

# Fixed anchors: the middle of each store's pin edge, just outside its pin channel,
# and the register nearest the middle of each control unit's registers, so that each
# of them has a cluster of its own.
set anchors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $store_master} {
    set box [$inst getBBox]
    set x [expr {[um [$box xMin]] - $macros(halo) - $macros(pin_channel) - 2.0}]
    set y [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    lappend anchors [list $x $y store_edge [unit_of [$inst getName]]]
  }
}
foreach unit $spares(flop_units) {
  set members [lsearch -all -inline -index 2 $registers $unit]
  if {[llength $members] == 0} {
    error "no register of $unit found"
  }
  set mid_x [lindex [lsort -real [lmap r $members {lindex $r 0}]] [expr {[llength $members] / 2}]]
  set mid_y [lindex [lsort -real [lmap r $members {lindex $r 1}]] [expr {[llength $members] / 2}]]
  set best [lindex [lsort -real -index 2 [lmap r $members {list {*}[lrange $r 0 1] \
    [expr {abs([lindex $r 0] - $mid_x) + abs([lindex $r 1] - $mid_y)}]}]] 0]
  lappend anchors [list [lindex $best 0] [lindex $best 1] [expr {$unit eq $spares(ring_unit) ? "ring_slice" : "unit"}] $unit]
}

# The rest lie on a square grid over the free core, whose pitch shrinks until it
# holds enough points. Points near a fixed anchor are dropped.
proc grid_points {pitch} {
  set points {}
  for {set y [expr {$::core_y0 + $pitch / 2}]} {$y < $::core_y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$::core_x0 + $pitch / 2}]} {$x < $::core_x1} {set x [expr {$x + $pitch}]} {
      if {[blocked $x $y]} {
        continue
      }
      set near 0
      foreach anchor $::anchors {
        if {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) < $pitch / 2} {
          set near 1
        }
      }
      if {!$near} {
        lappend points [list $x $y grid {}]
      }
    }
  }
  return $points
}

set pitch [expr {sqrt(($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $wanted)}]
while {[llength [set points [grid_points $pitch]]] + [llength $anchors] < $wanted} {
  set pitch [expr {$pitch * 0.98}]
}
set anchors [concat $anchors $points]
puts [format "spares: %d clusters, grid pitch %.2f um" [llength $anchors] $pitch]

# UNIT BESIDE EACH CLUSTER

proc nearest_unit {x y} {
  set best {}
  set distance {}
  foreach register $::registers {
    set d [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
    if {$distance eq {} || $d < $distance} {
      set distance $d
      set best [lindex $register 2]
    }
  }
  return $best
}

set clusters {}
set index 0
foreach anchor $anchors {
  lassign $anchor x y kind unit
  if {$unit eq {}} {
    set unit [nearest_unit $x $y]
  }
  lappend clusters [list [format c%03d $index] $x $y $kind $unit 0]
  incr index
}

# SPARE FLOPS

# Flops go only to the clusters of the control units, the stores' pin edges and the
# ring slice, so that every one sits among its unit's registers and on a branch
# that the tree already brings there. Their number by kind of cluster is set.
set flops [dict create]
foreach cluster $clusters {
  lassign $cluster name x y kind unit
  if {$unit in $spares(flop_units) && [dict exists $spares(flops_by_kind) $kind]} {
    dict set flops $name [dict get $spares(flops_by_kind) $kind]
  }
}

# PLACEMENT

# Each cluster fills a run of sites in the nearest row that has room, clear of fixed
# cells, macros and other clusters, and is then held FIRM.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [$row getOrient]]
}

proc free_run {x0 y0 width} {
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $::row_height}]
  foreach box [concat $::fixed $::obstacles] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 - 1e-6 && $x1 > $bx0 + 1e-6 && $y0 < $by1 - 1e-6 && $y1 > $by0 + 1e-6} {
      return 0
    }
  }
  return 1
}

proc find_run {x y width} {
  set candidates {}
  foreach row $::rows {
    lassign $row rx0 ry rx1 orient
    set off_row [expr {max(0.0, $rx0 - $x, $x - $rx1)}]
    lappend candidates [list [expr {abs($ry + $::row_height / 2 - $y) + $off_row}] $rx0 $ry $rx1 $orient]
  }
  foreach row [lrange [lsort -real -index 0 $candidates] 0 200] {
    lassign $row -> rx0 ry rx1 orient
    set start [expr {$rx0 + $::site_width * round(($x - $width / 2 - $rx0) / $::site_width)}]
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set sx [expr {$start + $sign * $step * $::site_width}]
        if {$sx >= $rx0 - 1e-6 && $sx + $width <= $rx1 + 1e-6 && [free_run $sx $ry $width]} {
          return [list $sx $ry $orient]
        }
      }
    }
  }
  error [format "no free run of %.3f um near %.2f %.2f" $width $x $y]
}

# The scan enable stays dont_touch until the chains are stitched.
set enable_net [[$block findBTerm $scan(enable)] getNet]
$enable_net setDoNotTouch 0
set ring_clock [[$block findBTerm $spares(ring_clock)] getNet]
set tie_master [$db findMaster $spares(tie)]
set flop_master [$db findMaster $spares(flop)]
set listing [open [report_file spares.txt] w]
set counts [dict create]

foreach cluster $clusters {
  lassign $cluster name x y region unit
  set flop_count [expr {[dict exists $flops $name] ? [dict get $flops $name] : 0}]
  set members [concat [list $spares(tie)] $spares(gates) [lrepeat $flop_count $spares(flop)]]
  set width 0.0
  foreach master $members {
    set width [expr {$width + [master_width $master]}]
  }
  lassign [find_run $x $y $width] run_x run_y orient
  lappend fixed [list $run_x $run_y [expr {$run_x + $width}] [expr {$run_y + $row_height}]]

  set tie [odb::dbInst_create $block $tie_master spare_${name}_tie]
  set tie_net [odb::dbNet_create $block spare_${name}_low]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set kinds {}
  foreach master $spares(gates) {
    set kind [string tolower [lindex [split $master _] 0]]
    dict incr kinds $kind
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_[dict get $kinds $kind]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
    lappend cells $inst
    dict incr counts $master
  }

  if {$flop_count > 0} {
    set clock [expr {$unit eq $spares(ring_unit) ? $ring_clock : [unit_clock $unit]}]
  }
  for {set k 1} {$k <= $flop_count} {incr k} {
    set inst [odb::dbInst_create $block $flop_master spare_${name}_flop_$k]
    [$inst findITerm D] connect $tie_net
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm CLK] connect $clock
    lappend cells $inst
    dict incr counts "$spares(flop) on [$clock getName]"
  }

  set cursor $run_x
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation [dbu $cursor] [dbu $run_y]
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + [um [[$inst getMaster] getWidth]]}]
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  dict incr counts $spares(tie)
  puts $listing [format "%s %-10s %-14s %8.2f %8.2f  flops %d" $name $region [string map {\\ {}} $unit] $run_x $run_y $flop_count]
}
close $listing
$enable_net setDoNotTouch 1

dict for {master count} $counts {
  puts [format "spares: %5d %s" $count $master]
}

connect_supplies

write_stage
