source [file join [file dirname [info script]] load.tcl]

# CORNER

# One corner a session, because with two corners loaded the fast timing model
# takes the slow clock-to-output and hides hold misses at the SoC level.
set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "views.tcl: unknown corner $corner"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS

# Functional mode without the port drivers, which the timing model would
# otherwise count into every arc.
set ::env(SIGNOFF_MODE) func
set ::env(FBC_NO_DRIVERS) 1
read_tree_constraints

# VIEWS

set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -library_name fbc_$corner -cell_name fbc $views/fbc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fbc.lef
  write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $views/fbc.v
  write_sdc -no_timestamp $views/fbc.sdc
}
