# Parasitics of a routed database, in a session of its own since extraction drops the
# router's patches from the wires in memory
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_SPEF)
