source flow/load.tcl

read_corner_stage
connect_supplies
check_supplies

# VIEWS
# The fill of the base stays as it is, so this stage writes the database out and
# adds nothing.
write_stage
write_verilog -remove_cells [concat [list $tap_master] $finish(fillers)] $::env(FLOW_OUT).v

exec klayout -zz -r [file join flow gds.py] \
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
