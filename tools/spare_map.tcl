# ARGUMENTS
# The patch of a metal-only change, as a module of assignments, is mapped onto
# the masters of the spare gates alone, for area.
set patch [lindex $argv 0]
set out [lindex $argv 1]
set masters [lrange $argv 2 end]

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
  }
}
read_liberty $libs

# CELLS
set_dont_use *
unset_dont_use $masters

# BUILD
read_rtl -top eco_patch $patch
link_design eco_patch
synthesize -goal area
write_netlist $out
report_cell_usage
