source [file join [file dirname [info script]] load.tcl]

read_stage

set block [ord::get_db_block]
set db [$block getDataBase]
set enable_net [[$block findBTerm $scan(enable)] getNet]
if {$enable_net eq "NULL"} {
  error "port $scan(enable) drives nothing"
}

proc excluded {name} {
  foreach pattern $::scan(exclude) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SCAN TWINS

# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and threshold; both keep QN.
set swapped 0
set kept {}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    if {![string match ICG* [$master getName]]} {
      lappend missing "$name ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend missing "$name ([$master getName])"
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable_net
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  incr swapped
}

if {[llength $missing] > 0} {
  error "[llength $missing] registers have no scan twin:\n[join $missing \n]"
}
puts "scan twins: $swapped registers swapped, [llength $kept] synchronizer registers kept"
set report [open [report_file scan_excluded.txt] w]
puts $report [join [lsort $kept] \n]
close $report

connect_supplies

write_stage
