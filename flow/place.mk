# Placement settings

export PLACE_DENSITY = 0.62

# Chains are stitched once the flops have their places
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Test controls get their buffers in the repair step, and every added buffer joins the
# supply nets before legalization
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/test_controls.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
