# Timing model of the final layout at one corner, in a session that loads only that corner
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

report_worst_slack -max -digits 3
write_timing_model -library_name $::env(LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(MODEL)
