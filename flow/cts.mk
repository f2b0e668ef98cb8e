# Clock tree settings

# Liberty's fanout limit of 8 binds the tree as well, so leaves take at most eight sinks.
# Buffers 200 um apart on the trunk gave 0.5 ns less insertion delay than 100 um and a third
# fewer hold buffers after the tree. The tree builder makes every buffer sg13g2_buf_16, and the
# post-tree scripts size or keep them as CLOCK_TREE says.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 200 -root_buf sg13g2_buf_16 -macro_clustering_size 8 \
  -macro_clustering_max_diameter 200

# Repair runs in the hook, once the port budgets have been measured from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.08

# Clock tree plan: "lean" sizes each clock buffer for its load and puts a gate's balancing delay
# below it (the specification's section Clock tree); "full" builds release 1.0's tree, every
# buffer sg13g2_buf_16 and the balancing delay ahead of the clock gates
export CLOCK_TREE ?= lean
# Slew that the lean tree's buffers keep at the pins they drive, in ns at the slow corner
export CLOCK_SLEW_SLOW = 0.15
# Setup slack at the slow corner that a lean-tree gate's enable keeps before routing, in ns.
# Run 11 lost about 0.45 ns of setup between the tree stage and routing.
export CLOCK_ENABLE_MARGIN = 0.4

# SRAM clocks leave the tree this much ahead of their capture registers, in ns at the slow
# corner
export SRAM_CLOCK_EARLY = 0.7
