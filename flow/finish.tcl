source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] outputs.tcl]

read_corner_stage

# FILL

filler_placement $finish(fillers)
connect_supplies
check_supplies
check_placement -verbose -report_file_name [report_file final_placement_faults.rpt]

# VIEWS

write_stage
write_outputs
