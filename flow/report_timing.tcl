# Slack summary of a saved database in one mode, both corners, with corner SPEFs where given
# (SPEF_SLOW, SPEF_FAST) and placement parasitics otherwise
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
if {[info exists ::env(SPEF_SLOW)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
} else {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {fanout slew cap} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
