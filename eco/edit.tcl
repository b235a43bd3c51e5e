source flow/load.tcl

read_corner_stage
read_tree_constraints
source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

set block [ord::get_db_block]

# START STATE
# Every cell keeps its master, place and orientation; fill stays.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start] cells at the start"

# EDITS

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "cell $inst_name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $inst_name has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  return $net
}

# A spare is taken: it is no longer dont_touch, and the nets it joins are rerouted.
proc take {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  $inst setDoNotTouch 0
  lappend ::eco_cells $inst_name
}

proc eco_output {inst_name pin net_name} {
  take $inst_name
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
  }
  [find_iterm $inst_name $pin] connect $net
  lappend ::eco_nets $net_name
}

# An input leaves its cluster's tie for the patch's net.
proc eco_input {inst_name pin net_name} {
  take $inst_name
  set iterm [find_iterm $inst_name $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_*_low [$tie getName]]} {
    error "$inst_name/$pin is not on a tie of its cluster"
  }
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  $iterm connect [find_net $net_name]
  lappend ::eco_nets [$tie getName] $net_name
}

# A load of the spliced net moves to the net of the new function.
proc eco_move {inst_name pin old_net new_net} {
  set iterm [find_iterm $inst_name $pin]
  if {[[$iterm getNet] getName] ne $old_net} {
    error "$inst_name/$pin is on [[$iterm getNet] getName], not on $old_net"
  }
  $iterm disconnect
  $iterm connect [find_net $new_net]
  lappend ::eco_nets $old_net $new_net
}

set eco_cells {}
set eco_nets {}
source $::env(ECO_PLAN)
set eco_cells [lsort -unique $eco_cells]
set eco_nets [lsort -unique $eco_nets]
puts "eco: [llength $eco_cells] spares taken, [llength $eco_nets] nets changed"

# ROUTES OF THE CHANGED NETS
# Only the changed nets lose their wires; the router may still move neighbours.
global_route -start_incremental
foreach name $eco_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [report_file eco_route_drc.rpt] \
  -bottom_routing_layer [lindex [split $route(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $route(signal_layers) -] 1]
set violations [detailed_route_num_drvs]
puts "eco: detailed route left $violations violations"
if {$violations > 0} {
  write_db $::env(FLOW_OUT)_failed.odb
  error "ECO routing left $violations violations, see [report_file eco_route_drc.rpt]"
}

# BASE LAYERS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
}
if {[llength $changed] > 0 || [dict size $start] != [llength [$block getInsts]]} {
  error "the ECO changed the base layers: [lrange $changed 0 4]"
}
set report [open [report_file eco_changes.txt] w]
puts $report "spares taken: [llength $eco_cells]"
puts $report [join $eco_cells \n]
puts $report "nets changed: [llength $eco_nets]"
puts $report [join $eco_nets \n]
close $report

write_db $::env(FLOW_OUT).odb
