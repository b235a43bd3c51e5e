source [file join [file dirname [info script]] load.tcl]

read_stage
read_constraints
source $rc_script
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# The scan enable gets its own tree once the chains are stitched.
set_dont_touch [get_nets -of_objects [get_ports $scan(enable)]]

# REGIONS

# The engines are alike, so without a bound the placer settles a third to a half of an
# engine in a neighbour's slot or the packer band, and it draws the input stage and the
# DPCM coder to the stores. Each engine is held to its slot, and those units to the west
# band, as fences through global placement, which the placed stage lifts before the
# cells are legalized.
set block [ord::get_db_block]
proc add_region {name box} {
  lassign $box west south east north
  set core [$::block getCoreArea]
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [expr {[$core xMin] + [dbu $west]}] [expr {[$core yMin] + [dbu $south]}] \
    [expr {[$core xMin] + [dbu $east]}] [expr {[$core yMin] + [dbu $north]}]
  dict set ::groups $name [list [odb::dbGroup_create $region $name] $region]
}
set groups {}
set owner_patterns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $regfile_master} {
    regexp $macros(engine_pattern) [$inst getName] -> prefix
    regexp {(\d+)} $prefix -> index
    lappend regfiles [list $index $prefix]
  }
}
foreach entry [lsort -integer -index 0 $regfiles] slot $macros(engine_slots) {
  lassign $entry index prefix
  add_region $prefix $slot
}
foreach {name pattern box} $macros(unit_regions) {
  add_region $name $box
  lappend owner_patterns $pattern $name
}

proc owner_of {inst} {
  set name [$inst getName]
  if {[regexp $::macros(engine_pattern) $name -> prefix] && [dict exists $::groups $prefix]} {
    return $prefix
  }
  foreach {pattern owner} $::owner_patterns {
    if {[regexp $pattern $name]} {
      return $owner
    }
  }
  return {}
}

set label {}
set owners {}
set frontier {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
    set owner [owner_of $inst]
    dict set label [$inst getName] [expr {$owner eq {} ? "free" : $owner}]
    lappend frontier $inst
  }
}
set registers [llength [lsearch -all -not -exact [dict values $label] free]]
set foreign {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    set owner [expr {[dict exists $label [$inst getName]] ? [dict get $label [$inst getName]] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {$owner eq {} || ([dict exists $owners $net] && [dict get $owners $net] ne $owner)} {
        dict set foreign $net 1
      }
      dict set owners $net $owner
    }
  }
}
while {[llength $frontier] > 0} {
  set proposed {}
  foreach inst $frontier {
    set prefix [dict get $label [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $place(region_fanout)
          || [dict exists $foreign $net]} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        set name [$cell getName]
        if {[dict exists $label $name] || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
          continue
        }
        if {![dict exists $proposed $name]} {
          dict set proposed $name [list $prefix $cell]
        } elseif {[lindex [dict get $proposed $name] 0] ne $prefix} {
          dict set proposed $name [list {} $cell]
        }
      }
    }
  }
  set frontier {}
  dict for {name entry} $proposed {
    lassign $entry prefix cell
    dict set label $name $prefix
    if {$prefix ne {}} {
      lappend frontier $cell
    }
  }
}
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $label $name] && [dict exists $groups [dict get $label $name]]} {
    [lindex [dict get $groups [dict get $label $name]] 0] addInst $inst
    incr held
  }
}
puts "regions: $held cells held to [dict size $groups] regions, $registers of them registers"

global_placement -timing_driven -density $place(density)

write_stage
