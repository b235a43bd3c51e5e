source [file join [file dirname [info script]] load.tcl]

read_stage
read_constraints
source $rc_script
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# The scan enable gets its own tree once the chains are stitched.
set_dont_touch [get_nets -of_objects [get_ports $scan(enable)]]

global_placement -timing_driven -density $place(density)

write_stage
