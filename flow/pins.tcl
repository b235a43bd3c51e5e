source [file join [file dirname [info script]] load.tcl]

read_stage

set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Nearest track of a layer to a coordinate across its direction.
proc on_track {layer_name value} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(([dbu $value] - $origin) / double($pitch))}]
  return [um [expr {$origin + $index * $pitch}]]
}

# A pin in line with a supply strap of its layer would meet it at the core edge, so it is
# moved on by whole tracks until it clears the straps.
proc in_strap {layer value} {
  if {![info exists ::grid($layer)]} {
    return 0
  }
  set origin [expr {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL" ? $::core_y0 : $::core_x0}]
  dict with ::grid($layer) {
    set start [expr {$origin + $offset - $width / 2 - 0.05}]
    set phase [expr {fmod(fmod($value - $start, $pitch) + $pitch, $pitch)}]
    set reach [expr {2 * $width + $spacing + 0.1}]
  }
  return [expr {$phase < $reach}]
}

proc place_port {name layer x y} {
  set horizontal [expr {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
  set value [on_track $layer [expr {$horizontal ? $y : $x}]]
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set step [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  while {[in_strap $layer $value]} {
    set value [expr {$value + $step}]
  }
  if {$horizontal} {
    set y $value
  } else {
    set x $value
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend ::placed_ports $name
  return $value
}

# Spans along an edge that macros flush with it take up, with halo and pin channel.
proc macro_spans {edge} {
  set spans {}
  set reach [expr {$::macros(halo) + $::macros(pin_channel)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set flush $::macros(flush_tolerance)
    switch $edge {
      south { if {$y0 - $::core_y0 <= $flush} { lappend spans [list [expr {$x0 - $reach}] [expr {$x1 + $::macros(halo)}]] } }
      north { if {$::core_y1 - $y1 <= $flush} { lappend spans [list [expr {$x0 - $reach}] [expr {$x1 + $::macros(halo)}]] } }
      east  { if {$::core_x1 - $x1 <= $flush} { lappend spans [list [expr {$y0 - $::macros(halo)}] [expr {$y1 + $::macros(halo)}]] } }
    }
  }
  return [lsort -real -index 0 $spans]
}

# Stretches of an edge between the core's ends that no macro takes up.
proc free_spans {edge low high} {
  set free {}
  set start $low
  foreach span [macro_spans $edge] {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend free [list $start [expr {min($x0, $high)}]]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $high} {
    lappend free [list $start $high]
  }
  return $free
}

# Nearest point to x inside a free stretch, keeping clear of points already taken.
proc free_point {spans x clearance} {
  set best {}
  foreach span $spans {
    lassign $span x0 x1
    set candidate [expr {min(max($x, $x0 + $clearance), $x1 - $clearance)}]
    if {$candidate < $x0 || $candidate > $x1} {
      continue
    }
    if {$best eq {} || abs($candidate - $x) < abs($best - $x)} {
      set best $candidate
    }
  }
  if {$best eq {}} {
    error "no free point on the edge near $x"
  }
  return $best
}

set placed_ports {}

# WEST: PIXEL STREAM

set names [ports_matching $pins(west)]
set pitch $pins(west_pitch)
set y [expr {$core_y0 + $pins(west_centre) - $pitch * ([llength $names] - 1) / 2}]
set index 0
foreach name $names {
  set y [place_port $name [lindex $pins(horizontal_layers) [expr {$index % 2}]] 0 $y]
  set y [expr {$y + $pitch}]
  incr index
}

# EAST: COMPRESSED STREAM

# The output pins take the longest free stretch of the east edge.
set names [ports_matching $pins(east)]
set pitch $pins(east_pitch)
set channel [free_spans east $core_y0 $core_y1]
set channel [lindex [lsort -real -decreasing -index 0 [lmap span $channel {
  list [expr {[lindex $span 1] - [lindex $span 0]}] {*}$span
}]] 0]
lassign $channel height low high
if {$height < $pitch * [llength $names]} {
  error [format "the east channel of %.2f um holds no %d pins" $height [llength $names]]
}
set y [expr {($low + $high) / 2 - $pitch * ([llength $names] - 1) / 2}]
set index 0
foreach name $names {
  set y [place_port $name [lindex $pins(horizontal_layers) [expr {$index % 2}]] $die_x1 $y]
  set y [expr {$y + $pitch}]
  incr index
}

# NORTH: REGISTER RING

# The ring pins take the gap between north macros nearest their planned centre.
set names [ports_matching $pins(north)]
set pitch $pins(north_pitch)
set needed [expr {$pitch * [llength $names]}]
set middle [expr {$core_x0 + $pins(north_centre)}]
set gap {}
foreach span [free_spans north $core_x0 $core_x1] {
  lassign $span x0 x1
  if {$x1 - $x0 >= $needed && ($gap eq {} || abs(($x0 + $x1) / 2 - $middle) < abs([lindex $gap 2] - $middle))} {
    set gap [list $x0 $x1 [expr {($x0 + $x1) / 2}]]
  }
}
if {$gap eq {}} {
  error [format "no gap on the north edge holds %d ring pins" [llength $names]]
}
set ring_x [lindex $gap 2]
set x [expr {$ring_x - $pitch * ([llength $names] - 1) / 2}]
foreach name $names {
  set x [place_port $name [lindex $pins(vertical_layers) 0] $x $die_y1]
  set x [expr {$x + $pitch}]
}

# SOUTH: CLOCK, RESET AND SCAN

set layer [lindex $pins(vertical_layers) 0]
set pitch $pins(south_pitch)
set south_free [free_spans south $core_x0 $core_x1]
set centre [expr {($core_x0 + $core_x1) / 2}]
set x [place_port clk $layer $centre 0]
foreach name [ports_matching $pins(south)] {
  if {$name eq "clk" || [string match "$scan(in)*" $name] || [string match "$scan(out)*" $name]} {
    continue
  }
  set x [place_port $name $layer [expr {$x + $pitch}] 0]
}
set taken [list [list [expr {$centre - 2 * $pitch}] [expr {$x + 2 * $pitch}]]]

# Chain k of the core clock starts and ends at the k-th of equal stretches from west to east;
# the ring clock's chain takes the spot below the ring pins.
set width [expr {$core_x1 - $core_x0}]
lassign $scan(chains) core_clock core_chains
set chain_count [tcl::mathop::+ {*}[dict values $scan(chains)]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < $core_chains} {
    set x [expr {$core_x0 + ($chain + 0.5) * $width / $core_chains}]
  } else {
    set x $ring_x
  }
  set spans {}
  foreach span $south_free {
    lassign $span x0 x1
    foreach used [lsort -real -index 0 $taken] {
      lassign $used u0 u1
      if {$u0 < $x1 && $u1 > $x0} {
        if {$u0 > $x0} { lappend spans [list $x0 $u0] }
        set x0 $u1
      }
    }
    if {$x1 > $x0} { lappend spans [list $x0 $x1] }
  }
  set x [free_point $spans $x $pitch]
  set x [place_port "$scan(in)\[$chain\]" $layer [expr {$x - $pitch / 2}] 0]
  place_port "$scan(out)\[$chain\]" $layer [expr {$x + $pitch}] 0
  lappend taken [list [expr {$x - 2 * $pitch}] [expr {$x + 2 * $pitch}]]
}

# Every port must have found its edge.
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge in the pin plan"
  }
}

write_stage
