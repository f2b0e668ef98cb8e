# Timing model of the final layout at one corner, in a session that loads only that corner
source [file join [file dirname [info script]] views_load.tcl]
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

report_worst_slack -max -digits 3
write_timing_model -library_name $::env(LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(MODEL)
