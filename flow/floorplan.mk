# Floorplan settings

# ABC's buffers go before placement, and repair puts back what the layout needs
export REMOVE_ABC_BUFFERS = 1

# Outline, fixed at RTL freeze and sized again for release 1.1, whose lean clock tree took
# 42,707 um2 of cells out of the same frozen RTL (TAPS = 4). The core holds the routed design of
# run 13 at 56% utilization, counted as standard-cell plus SRAM area over the core:
#   standard cells of the routed design, fill left out     715,017 um2
#   six SRAMs of 416.64 x 191.34 um                         478,319 um2
#   total 1,193,336 um2, over 0.56 gives a core of 2,130,957 um2
# At 3:2 that is 1,786.08 x 1,190.70 um (3,721 sites of 0.48 um by 315 rows of 3.78 um), which
# gives 56.11%. The die is 3:2 as well, with the core 33.12 um in from the sides and 22.68 um
# (six rows) in from the south edge, since the rows start on multiples of their height.
# Release 1.0 (run 12) had a core of 1,824.96 x 1,217.16 um in a die of 1,891.20 x 1,260.80 um.
export DIE_AREA = 0 0 1852.32 1234.88
export CORE_AREA = 33.12 22.68 1819.20 1213.38

# Pins by edge, in channel order
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl

# SRAMs in three columns. Each column's west edge is given from the core's west edge. The
# north row is flush with the core top, and the south row stands SRAM_BAND below it.
export SRAM_COLUMNS = 40.0 646.64 1253.28
export SRAM_BAND = 200.0
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl

# Tracks on the cells' grid, signals on Metal2 to Metal5
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl

# Every flop becomes a scan flop here, ahead of the power grid
export SCAN_CELL = sg13g2_sdfrbpq_1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl

export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
