# Paths through the peak decision of each lane, and the worst setup paths, on a routed database
# with its extraction at the slow (setup) and fast (hold) corners
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

proc worst {kind scene args} {
  set paths [find_timing_paths -path_delay $kind -scenes $scene {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%+.3f from %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

# Each lane's peak decision: the two clock gates that lookup enables and the peak flag register,
# from any register and from the threshold words alone, setup at slow and hold at fast
for {set lane 0} {$lane < 6} {incr lane} {
  set prefix "lanes\\\[$lane\\\].lane"
  set thresholds {}
  foreach cell [get_cells -hierarchical *threshold_word*] {
    if {[string match "lanes\\\[$lane\\\].lane.lane_config.slot*" [get_full_name $cell]]
        && [string match *sdf* [get_property $cell ref_name]]} {
      lappend thresholds $cell
    }
  }
  foreach {name pin} [list \
      request_gate $prefix.lane_table.request_gate.gate_cell/GATE \
      fraction_gate $prefix.peak.fraction_gate.gate_cell/GATE \
      peak_flag "$prefix.peak.peak_flags\\\[0\\\]\$_DFF_PN0_/D"] {
    set endpoint [get_pins $pin]
    puts [format "lane %d %-13s setup %s" $lane $name [worst max slow -to $endpoint]]
    puts [format "lane %d %-13s setup from threshold %s" $lane $name [worst max slow -from $thresholds -to $endpoint]]
    puts [format "lane %d %-13s hold %s" $lane $name [worst min fast -to $endpoint]]
  }
}

# The three worst setup endpoints of the design
set ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1] {
  lappend ends [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set index 0
foreach end [lrange [lsort -real -index 0 $ends] 0 2] {
  lassign $end slack from to
  puts [format "worst %d setup %+.3f from %s to %s" [incr index] $slack $from $to]
}
