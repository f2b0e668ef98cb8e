# Power of the spare flops and of the clock cells that serve only them, at the slow corner, with
# the activity that make power wrote for one bench run
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
define_corners slow
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
read_spef -corner slow $::env(SPEF_SLOW)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_vcd -scope power_bench/bench/dut $::env(VCD)

# Clock cells whose every load is a spare flop or another such cell, found from the leaves up
set spare_flops [get_cells spare_*_00]
set serving [dict create]
foreach flop $spare_flops {
  dict set serving [get_full_name $flop] 1
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $serving $name] || ![regexp {^(clkbuf|clock_|delaybuf|clkload)} $name]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads [[$load getInst] getName] }
      }
    }
    if {[llength $loads] == 0} continue
    set only 1
    foreach load $loads {
      if {![dict exists $serving $load]} { set only 0; break }
    }
    if {$only} {
      dict set serving $name 1
      set grown 1
    }
  }
}
set cells [get_cells [dict keys $serving]]
puts "spare flops [llength $spare_flops], clock cells serving only them [expr {[llength $cells] - [llength $spare_flops]}]"
report_power -scene slow -instances $cells -digits 6
report_power -scene slow -digits 6
