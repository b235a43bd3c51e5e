source flow/load.tcl

read_corner_stage
read_tree_constraints
source $rc_script
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
# Every cell of the routed 1.0 layout keeps its place, and is locked while the
# new cells are legalized around it.
remove_fillers
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $start_places] start cells, fillers removed"

# EDITS
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  return $net
}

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

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $name
}

proc eco_connect {net_name inst_name pin} {
  set iterm [find_iterm $inst_name $pin]
  $iterm connect [find_net $net_name]
  lappend ::eco_nets $net_name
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

# The new flop takes the scan input of the flop after it in the chain.
proc eco_scan_ahead {inst_name peer_name} {
  set peer_input [find_iterm $peer_name SI]
  set chain_net [$peer_input getNet]
  set new_output [[find_iterm $inst_name QN] getNet]
  [find_iterm $inst_name SI] connect $chain_net
  $peer_input disconnect
  $peer_input connect $new_output
  lappend ::eco_nets [$chain_net getName] [$new_output getName]
}

set eco_cells {}
set eco_nets {}
global_route -start_incremental
source $::env(ECO_PLAN)
connect_supplies
check_supplies
puts "eco: [llength $eco_cells] cells added, [llength [lsort -unique $eco_nets]] nets changed"

# PLACEMENT OF THE NEW CELLS
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] start cells moved, such as [lrange $moved 0 4]"
}

# ROUTES OF THE CHANGED NETS
foreach name [lsort -unique $eco_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing eco_placed
write_db $::env(FLOW_OUT).odb
