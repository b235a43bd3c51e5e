# ARGUMENTS
# An engine count of "default" keeps the RTL's own value, which the testbench
# and the sign-off RTL check see as well.
set out_dir [lindex $argv 0]
set engines [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# LIBRARIES
# LVT comes first and sets the units (ps, fF). The macros' views are in ns and
# must come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
  }
}
lappend libs $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $libs

set liberty_list [open $out_dir/liberty.txt w]
puts $liberty_list [join $libs \n]
close $liberty_list

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_64x64.lef \
  $platform/lef/fakeram7_64x256.lef]

# CELLS
# Every flop must have a scan twin for the swap after the floorplan: DFFHQNx*
# becomes SDFHx*. DFFHQx4 and the falling-edge flops have none, and latches
# are not wanted. DFFASRHQNx1 stays for the reset synchronizers, which are
# left out of the chains. The scan flops themselves come in with the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQNx*_* DHLx*_* DLLx*_* SDFH*_* SDFL*_*}

# RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# DESIGN
# SYNTH_KEEP names modules whose hierarchy stays, for counting cells by unit.
# Each instance is still built where it stands, with the whole design's times.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy -in_place $::env(SYNTH_KEEP)
}
if {$engines eq "default"} {
  read_rtl -top fbc $rtl_files
} else {
  read_rtl -top fbc -parameter NUM_ENGINES=$engines $rtl_files
}
link_design fbc
read_sdc -read_dir /opt/signoff constraints/fbc.sdc

# BUILD
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt
write_netlist $out_dir/fbc.v

# REPORTS
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
report_checks -path_count 20000 -format end > $out_dir/endpoints.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
