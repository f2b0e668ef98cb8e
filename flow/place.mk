# Placement settings

export PLACE_DENSITY = 0.62

# Once the cells have their places, tie cells are shared, spare clusters are set down and the
# chains are stitched (flow/post_global_place.tcl). A tie cell serves at most TIE_FANOUT pins,
# Liberty's fanout limit, all within TIE_REACH um (Manhattan) of it before legalization.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export TIE_FANOUT = 8
export TIE_REACH = 80
export TIE_HIGH = sg13g2_tiehi L_HI
export TIE_LOW = sg13g2_tielo L_LO
export TIE_MACRO_HALO = $(MACRO_PLACE_HALO)
export SPARE_PLAN = $(FLOW_SCRIPTS)/spare_plan.json

# Test controls get their buffers in the repair step, and every added buffer joins the
# supply nets before legalization
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/test_controls.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
