# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The platform's Metal5 capacitance (0.086 fF/um) is half of what extraction gives the long
# nets that cross the SRAMs on Metal5, where Metal4 lies dense below. On run 6 such nets read
# 0.079 pF at global route and 0.154 pF extracted at the slow corner, and the path through them
# went from +0.40 to -0.75 ns. Repair after global routing therefore estimates Metal5 at twice
# the platform's value.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.71E-04

# Repair after global routing also works to a wider setup margin. On run 5 the global-route
# parasitics read the configuration-enable paths 0.94 ns better than the extraction at the
# slow corner (+0.10 against -0.84 ns).
set ::env(SETUP_SLACK_MARGIN) 0.5
