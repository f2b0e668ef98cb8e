# Timed assertion of the compute reset at one corner (CORNER: slow or fast): every path from the
# reset synchronizer's last stage through the flops' reset-to-Q arcs into a clock-gate enable or
# an SRAM pin, setup and hold, and the check fails on any miss. OpenSTA times nothing through a
# reset-to-Q arc unless told to, which is why sign-off's own timing does not show these paths.
#
# A database with its clock tree (ODB) is timed with propagated clocks and with its extraction
# for the corner (SPEF), as sign-off times the layout; a placed database, with ideal clocks and
# placement parasitics. The check fails where the database and the parasitics given disagree.
# One corner is loaded per session, as sign-off times them. SDC defaults to the functional mode.
set odb $::env(ODB)
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/ppr_func.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
array set libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
if {![info exists libs($corner)]} {
  puts "FAIL unknown corner $corner"
  exit 1
}

set sta_preset_clear_arcs_enabled 1

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
lassign $libs($corner) cells sram
read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
read_liberty $::env(SRAM_DIR)/lib/$sram.lib
read_db $odb

# The clock tree is built once the clock port drives a tree buffer instead of the registers
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  puts "FAIL the database has no clock port clk"
  exit 1
}
set port_loads [llength [[$clock_port getNet] getITerms]]
set tree [expr {$port_loads < 100}]
if {$tree && $spef eq ""} {
  puts "FAIL the database has its clock tree (clk drives $port_loads pins) and no extraction was given"
  exit 1
}
if {!$tree && $spef ne ""} {
  puts "FAIL the database has no clock tree (clk drives $port_loads pins) and an extraction was given"
  exit 1
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree} {
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
  puts "corner $corner: propagated clocks, extraction $spef"
} else {
  read_sdc $sdc
  estimate_parasitics -placement
  puts "corner $corner: ideal clocks, placement parasitics"
}

# Repair may clone the synchronizer's last stage, so every copy is a source
set source [get_pins -of_objects [get_cells {reset_sync.second_stage*} -filter "ref_name == sg13g2_sdfrbpq_1"] \
  -filter "direction == output"]
if {[llength $source] == 0} {
  puts "FAIL the reset synchronizer's output stage was not found"
  exit 1
}

set gates [get_cells * -filter "ref_name == sg13g2_slgcp_1"]
set enables [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
set sram_gates [get_pins {lanes[*].lane.lane_table.sram_gate.gate_cell/GATE}]
set srams [get_cells * -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
puts "[llength $enables] clock-gate enables, [llength $sram_gates] of them SRAM clock gates, [llength $srams] SRAMs"
if {[llength $enables] == 0 || [llength $sram_gates] != 6 || [llength $srams] != 6} {
  puts "FAIL the clock gates or the SRAMs were not found"
  exit 1
}
set sram_gate_names {}
foreach pin $sram_gates { lappend sram_gate_names [get_full_name $pin] }
set sram_input_names {}
foreach pin $sram_inputs { lappend sram_input_names [get_full_name $pin] }

# Worst slack of a list of slacks, or "none" where the reset reaches none of the pins
proc worst {values} {
  if {[llength $values] == 0} { return "none reached" }
  return [format "%+.3f ns" [lindex [lsort -real $values] 0]]
}

set failures 0
set pins [concat $enables $sram_inputs]
foreach {kind check} {max setup min hold} {
  # Every reached endpoint with its worst path, and the listing for the record
  # Endpoints and slacks are read before the listing, whose search ends the paths found
  set ends {}
  foreach path [find_timing_paths -from $source -to $pins -path_delay $kind -endpoint_path_count 1 \
      -group_path_count [llength $pins]] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  report_checks -from $source -to $pins -path_delay $kind -format end -endpoint_path_count 1 \
    -group_path_count [llength $pins] -digits 3 > $::env(WORK)/reset_paths_${corner}_$check.rpt
  set missed 0
  set at_sram_gates {}
  set at_gates {}
  set at_srams {}
  foreach end $ends {
    lassign $end endpoint slack
    if {![string is double -strict $slack]} {
      puts "FAIL $check at $corner: no slack for $endpoint"
      incr missed
      continue
    }
    if {$endpoint in $sram_input_names} {
      lappend at_srams $slack
    } else {
      lappend at_gates $slack
      if {$endpoint in $sram_gate_names} { lappend at_sram_gates $slack }
    }
    if {$slack < 0} {
      incr missed
      if {$missed <= 20} { puts [format "FAIL %s at %s: %s slack %+.3f ns" $check $corner $endpoint $slack] }
    }
  }
  set reached [llength $ends]
  puts "$check at $corner: reset reaches $reached of [llength $pins] enable and SRAM pins, $missed missed"
  puts "$check at $corner: worst [worst $at_sram_gates] at the SRAM clock gates\
    ([llength $at_sram_gates] of 6), [worst $at_gates] at clock-gate enables ([llength $at_gates]),\
    [worst $at_srams] at SRAM pins"
  if {$reached == 0} {
    puts "FAIL $check at $corner: no timed path from the reset synchronizer"
    incr missed
  }
  incr failures $missed
}

report_checks -from $source -to $pins -path_delay max -fields {fanout cap slew} -digits 3
report_checks -from $source -to $pins -path_delay min -fields {fanout cap slew} -digits 3

puts "reset paths at $corner: $failures failures"
exit [expr {$failures > 0}]
