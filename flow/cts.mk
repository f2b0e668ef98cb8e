# Clock tree settings

# Liberty's fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Repair runs in the hook, once the port budgets have been measured from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.08
