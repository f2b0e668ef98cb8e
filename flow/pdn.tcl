# Power grid

# Supply nets. The SRAM's array supply VDDARRAY! shares VDD with its periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The TopMetal2 straps run to the die edge and are the block's supply
# pins. They are 6 um wide, so the VDD and VSS straps of a pair stand 31.8 um apart, well
# clear of the 5 um that TopMetal2 needs beside a line over 5 um wide. The TopMetal1 straps
# are 4.4 um wide, so that each via stack down to a followpin holds ten cuts along the rail.
# With five cuts (2.2 um) the busiest stacks carried 0.107 mA against the 0.072 mA that
# 0.4 mA per um2 of cut allows.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.4 -pitch 75.6 -offset 12.5 -spacing 33.4
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -spacing 31.8 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid. VDD!, VDDARRAY! and VSS! run upright on Metal4 across the macro, so Metal5
# straps cross them all and drop to TopMetal1 above.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist} -voltage_domains CORE \
  -grid_over_boundary -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
