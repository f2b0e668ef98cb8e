# Routed-design repair settings

# Margins on the corner extractions, which follow sign-off's to within a few picoseconds. Setup
# is repaired to 0.25 ns, above release 2.0's goal of +0.20 ns at sign-off.
export ECO_SETUP_MARGIN = 0.25
export ECO_HOLD_MARGIN = 0.03

# The SRAM's typical view limits slew on its address pins to 0.476 ns, 80% of the slow view's
# 0.595 ns that the flow repairs against, so the repair takes slew to 80% of each limit
export ECO_SLEW_MARGIN = 20
