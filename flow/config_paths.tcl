# Setup at the slow corner into the enable of every configuration word's clock gate (6 lanes,
# 3 slots, 6 words), and the three worst setup paths of the design, on a routed database with
# its extraction
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
define_corners slow
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)

proc worst_path {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    utl::error FLW 761 "no setup path to $args"
  }
  return [lindex $paths 0]
}

# Configuration gates
set slacks {}
set reset_slacks {}
for {set lane 0} {$lane < 6} {incr lane} {
  for {set slot 0} {$slot < 3} {incr slot} {
    for {set word 0} {$word < 6} {incr word} {
      set name "lanes\\\[$lane\\\].lane.lane_config.slot\\\[$slot\\\].word\\\[$word\\\].gate.gate_cell/GATE"
      set pin [get_pins $name]
      if {[llength $pin] != 1} {
        utl::error FLW 762 "no gate enable $name"
      }
      set path [worst_path -to $pin]
      set slack [get_property $path slack]
      lappend slacks $slack
      puts [format "gate lane %d slot %d word %d setup %+.3f from %s" $lane $slot $word $slack \
        [get_full_name [get_property $path startpoint]]]
      # The threshold word's gate is also held open during the compute reset
      if {$word == 3} {
        set path [worst_path -from [get_pins reset_sync.second_stage*/Q] -to $pin]
        lappend reset_slacks [get_property $path slack]
      }
    }
  }
}
set sorted [lsort -real $reset_slacks]
puts [format "reset into %d threshold-word gates: worst %+.3f" [llength $sorted] [lindex $sorted 0]]
set sorted [lsort -real $slacks]
puts [format "class %d gates: worst %+.3f, median %+.3f, best %+.3f" [llength $sorted] [lindex $sorted 0] \
  [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]

# Worst three endpoints of the design
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1] {
  lappend ends [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set index 0
foreach end [lrange [lsort -real -index 0 $ends] 0 2] {
  lassign $end slack from to
  puts [format "worst %d setup %+.3f from %s to %s" [incr index] $slack $from $to]
}
