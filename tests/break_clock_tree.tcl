source [file join [file dirname [info script]] .. flow load.tcl]

read_stage

# REGISTER OFF ITS BRANCH
# One register leaves its branch of the tree. On the clock port's own net its clock
# arrives well ahead of every other sink, and with no clock port its clock pin floats.
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
  if {[string match $::env(BREAK_REGISTER) [$inst getName]]} {
    lappend found $inst
  }
}
if {[llength $found] != 1} {
  error "[llength $found] instances match $::env(BREAK_REGISTER), not one"
}

set clock_pin [[lindex $found 0] findITerm CLK]
puts "[[lindex $found 0] getName]: CLK taken off [[$clock_pin getNet] getName]"
$clock_pin disconnect
if {$::env(BREAK_CLOCK) ne ""} {
  set port_net [[$block findBTerm $::env(BREAK_CLOCK)] getNet]
  $clock_pin connect $port_net
  puts "[[lindex $found 0] getName]: CLK put on [$port_net getName]"
}

write_db $::env(FLOW_OUT)
