source [file join [file dirname [info script]] load.tcl]

read_stage

set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
lassign [site_size] site_width row_height

# MACROS BY KIND

set regfiles {}
set stores {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $regfile_master} {
    if {![regexp $macros(engine_pattern) [$inst getName] -> prefix] || ![regexp {(\d+)} $prefix -> index]} {
      error "regfile [$inst getName] belongs to no engine"
    }
    lappend regfiles [list $index $prefix $inst]
  } elseif {$master eq $store_master} {
    lappend stores $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] of $master has no place in the floorplan"
  }
}
set regfiles [lsort -integer -index 0 $regfiles]

foreach kind {raw candidate} {
  set found [lmap inst $stores {
    if {[string match $macros(${kind}_pattern) [$inst getName]]} { set inst } else { continue }
  }]
  if {[llength $found] != 1} {
    error "expected one $kind store matching $macros(${kind}_pattern), found [llength $found]"
  }
  set store($kind) [lindex $found 0]
}

# ALIGNMENT

# Moves a macro by whole rows, from y in the given direction, until its M4 pins sit on tracks.
set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

proc pins_on_track {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        return [expr {($centre - $::m4_origin) % $::m4_pitch == 0}]
      }
    }
  }
  return 1
}

proc place_aligned {inst x y direction} {
  set x [expr {$::core_x0 + $::site_width * round(($x - $::core_x0) / $::site_width)}]
  set row [expr {round(($y - $::core_y0) / $::row_height)}]
  for {set step 0} {$step < 16} {incr step} {
    set row_y [expr {$::core_y0 + ($row + $direction * $step) * $::row_height}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $row_y]
    if {[pins_on_track $inst]} {
      place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0 -exact
      $inst setPlacementStatus LOCKED
      return
    }
  }
  error "no row near $y puts the pins of [$inst getName] on M4 tracks"
}

# STORES

# Both stores stand stacked with their pin edge facing west, the raw store on the south
# edge and the candidate store on the north edge, inset from the east edge by the
# output channel.
set store_width [um [[$store(raw) getMaster] getWidth]]
set store_height [um [[$store(raw) getMaster] getHeight]]
set store_x [expr {$core_x1 - $macros(output_channel) - $store_width}]
set store_x [expr {$core_x0 + $site_width * floor(($store_x - $core_x0) / $site_width + 1e-6)}]
place_aligned $store(raw) $store_x $core_y0 1
place_aligned $store(candidate) $store_x [expr {$core_y1 - $store_height}] -1

# ENGINE SLOTS

# Each regfile sits flush with its slot's core edge, its pin edge at the slot's middle.
if {[llength $regfiles] != [llength $macros(engine_slots)]} {
  error "[llength $regfiles] engines for [llength $macros(engine_slots)] slots"
}
set middle [expr {($core_y0 + $core_y1) / 2}]
foreach entry $regfiles slot $macros(engine_slots) {
  lassign $entry index prefix inst
  lassign $slot west south east north
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set x [expr {$core_x0 + ($west + $east) / 2}]
  set x [expr {$core_x0 + $site_width * floor(($x - $core_x0) / $site_width + 1e-6)}]
  set on_north [expr {$core_y0 + ($south + $north) / 2 > $middle}]
  if {$on_north} {
    place_aligned $inst $x [expr {$core_y1 - $height}] -1
  } else {
    place_aligned $inst $x $core_y0 1
  }
  puts [format "engine %d (%s): slot %s, regfile at %.3f %.3f" $index $prefix $slot \
          [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
}

# LEGALITY

set macro_insts [concat [lmap entry $regfiles {lindex $entry 2}] $stores]
foreach inst $macro_insts {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {![pins_on_track $inst]} {
    error "[$inst getName] has M4 pins off track"
  }
  foreach other $macro_insts {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# PIN CHANNELS

# Every macro here has its pins on its west edge (R0). The channel is kept free during
# placement; later buffers may still be legalized into it.
set halo $macros(halo)
foreach inst $macro_insts {
  set box [$inst getBBox]
  set x1 [expr {[um [$box xMin]] - $halo}]
  set x0 [expr {max($core_x0, $x1 - $macros(pin_channel))}]
  set y0 [expr {max($core_y0, [um [$box yMin]] - $halo)}]
  set y1 [expr {min($core_y1, [um [$box yMax]] + $halo)}]
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# ROWS AND TAPS

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $macros(tap_distance) \
  -halo_width_x $halo -halo_width_y $halo

foreach row [$block getRows] {
  set box [$row getBBox]
  set width [um [expr {[$box xMax] - [$box xMin]}]]
  if {$width < $macros(min_row_width)} {
    error [format "row %s is %.2f um wide, too short for a tap" [$row getName] $width]
  }
}

write_stage
