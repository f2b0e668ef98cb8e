# Synthesis settings

export SYNTH_HDL_FRONTEND = slang

# The area script maps for delay on this kit, and met the stage budget where the speed
# script did not
export ABC_AREA = 1

# Synthesis keeps to sg13g2_dfrbpq_1, which the floorplan swaps for its scan twin
# sg13g2_sdfrbpq_1. A flop with QN would have no direct replacement.
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_2
