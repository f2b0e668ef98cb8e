# Repair against the built tree. Port budgets count from the mean clock arrival at the
# registers, which exists only now, so the SDC is read again first.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

# The lean tree is sized for its real loads, so the tree builder's delay buffers and dummy
# loads go first
if {$::env(CLOCK_TREE) eq "lean"} {
  source $::env(FLOW_SCRIPTS)/clock_common.tcl
  utl::info FLW 792 "[remove_builder_delays] delay buffers and [remove_builder_loads] dummy loads of the tree builder removed"
  estimate_parasitics -placement
}
source $::env(FLOW_SCRIPTS)/clock_fanout.tcl
if {$::env(CLOCK_TREE) eq "lean"} {
  source $::env(FLOW_SCRIPTS)/clock_sizing.tcl
} elseif {$::env(CLOCK_TREE) eq "full"} {
  source $::env(FLOW_SCRIPTS)/clock_leaves.tcl
} else {
  utl::error FLW 770 "CLOCK_TREE is $::env(CLOCK_TREE), not full or lean"
}
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# The port budgets follow the balanced tree
source $::env(FUNC_SDC)
estimate_parasitics -placement
if {$::env(CLOCK_TREE) eq "lean"} {
  source $::env(FLOW_SCRIPTS)/clock_enables.tcl
}

# rst_n is asynchronous in the functional mode, where its hold is not timed, but the shift
# mode times it as an input on clk into the synchronizer's first flop. A delay cell there
# gives that hold, which the repair below cannot see.
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins reset_sync.first_stage*/D] \
  -buffer_name reset_hold_delay -net_name reset_hold_net

repair_timing_helper
source $::env(FLOW_SCRIPTS)/sram_antenna.tcl
detailed_placement
global_connect
check_placement -verbose
