# The outputs of a final database, for the flow's last stage and for the ECO's:
# the netlist, the GDS, the parasitics and the final timing report. The caller
# has written the database and DEF (write_stage) first.

set outputs_dir [file dirname [info script]]

proc write_outputs {} {
  global tap_master finish top_module tech_lef cell_lefs macro_lefs rc_script eco outputs_dir

  # Taps and fillers have no logic, so the netlist leaves them out.
  write_verilog -remove_cells [concat [list $tap_master] $finish(fillers)] $::env(FLOW_OUT).v

  # The kit's cell layouts are merged into the final DEF by the layout viewer.
  exec klayout -zz -r [file join $outputs_dir gds.py] \
    -rd def_file=$::env(FLOW_OUT).def -rd gds_file=$::env(FLOW_OUT).gds -rd top=$top_module \
    -rd layer_tech=$finish(layer_tech) -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
    -rd cell_gds=[join $finish(cell_gds)] -rd allow_empty=$finish(allow_empty) >@ stdout 2>@ stderr

  # FINAL TIMING
  read_tree_constraints
  uplevel #0 [list source $rc_script]
  extract_parasitics -ext_model_file $eco(rules)
  write_spef $::env(FLOW_OUT).spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_OUT).spef
  }
  report_stage_timing final
}
