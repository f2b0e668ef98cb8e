# Routed-design repair settings

# Margins on the corner extractions, which follow sign-off's to within a few picoseconds. Setup
# is repaired to 0.25 ns, above release 2.0's goal of +0.20 ns at sign-off.
export ECO_SETUP_MARGIN = 0.25
export ECO_HOLD_MARGIN = 0.03

# The SRAM's typical view limits slew on its address pins to 0.476 ns, 80% of the slow view's
# 0.595 ns that the flow repairs against, so the repair takes slew to 80% of each limit
export ECO_SLEW_MARGIN = 20

# Slew at clock pins that the routed repair sizes clock buffers for, in ns at the slow corner.
# Sign-off allows 150 ps at the typical corner; on run 16's extraction the register clock pins
# with over 80 ps there had 1.27 to 1.70 times as much at the slow corner, so 0.18 ns at the
# slow corner keeps them within 142 ps at the typical one. The tree stage sizes for 0.15 ns on
# placement estimates; the routed repair sizes only where the routes came out well above that.
export ECO_CLOCK_SLEW_SLOW = 0.18

# Rounds of antenna repair and routing after each eco round's route, while a net breaks the rule
export ECO_ANTENNA_ROUNDS = 3
