# Floorplan settings

# ABC's buffers go before placement, and repair puts back what the layout needs
export REMOVE_ABC_BUFFERS = 1

# Outline. The core is sized for 56% of standard-cell plus SRAM area at the routed design,
# from the synthesis at TAPS = 4:
#   standard cells without ABC buffers          511,000 um2
#   scan, 5,807 flops of 49.0 grown to 63.5      84,200 um2
#   clock tree and repair, 15% of the above      89,300 um2
#   six SRAMs of 416.64 x 191.34 um             478,300 um2
#   total 1,162,800 um2, over 0.56 gives a core of 2,076,400 um2
# At 3:2 that is 1,764.96 x 1,175.58 um (3,677 sites of 0.48 um by 311 rows of 3.78 um). The
# die is 3:2 as well, with the core 33.12 um in from the sides and 22.68 um (six rows) in from
# the south edge, since the rows start on multiples of their height.
export DIE_AREA = 0 0 1831.20 1220.80
export CORE_AREA = 33.12 22.68 1798.08 1198.26

# Pins by edge, in channel order
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl

# SRAMs in three columns. Each column's west edge is given from the core's west edge. The
# north row is flush with the core top, and the south row stands SRAM_BAND below it.
export SRAM_COLUMNS = 40.0 626.64 1213.28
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
