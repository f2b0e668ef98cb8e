# Routing settings

# Layer adjustments for global routing, kept out of placement
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl

# Fill without decap cells, which break Metal1 spacing on this kit
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
