source [file join [file dirname [info script]] load.tcl]

read_corner_stage

# FILL

filler_placement $finish(fillers)
connect_supplies
check_supplies
check_placement -verbose -report_file_name [report_file final_placement_faults.rpt]

# VIEWS

write_stage

# Taps and fillers have no logic, so the netlist leaves them out.
write_verilog -remove_cells [concat [list $tap_master] $finish(fillers)] $::env(FLOW_OUT).v

# The kit's cell layouts are merged into the final DEF by the layout viewer.
exec klayout -zz -r [file join [file dirname [info script]] gds.py] \
  -rd def_file=$::env(FLOW_OUT).def -rd gds_file=$::env(FLOW_OUT).gds -rd top=$top_module \
  -rd layer_tech=$finish(layer_tech) -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
  -rd cell_gds=[join $finish(cell_gds)] -rd allow_empty=$finish(allow_empty) >@ stdout 2>@ stderr

# FINAL TIMING

read_tree_constraints
source $rc_script
extract_parasitics -ext_model_file $eco(rules)
write_spef $::env(FLOW_OUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_OUT).spef
}
report_stage_timing final
