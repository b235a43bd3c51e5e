source flow/load.tcl
source flow/outputs.tcl

read_corner_stage
connect_supplies
check_supplies

# VIEWS
# The fill of the base stays as it is, so this stage writes the database out and
# adds nothing.
write_stage
write_outputs
