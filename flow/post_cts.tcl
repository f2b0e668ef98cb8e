# Repair against the built tree. Port budgets count from the mean clock arrival at the
# registers, which exists only now, so the SDC is read again first.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
