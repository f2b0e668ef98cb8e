# Pins by edge, in channel order

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Pins sit on the routing grid of the cells: 0.48 um across, 0.42 um up
proc place_edge_pin {name edge position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set x [expr {round($position / 0.48) * 0.48}]
  set y [expr {round($position / 0.42) * 0.42}]
  switch $edge {
    south { place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary }
    north { place_pin -pin_name $name -layer Metal2 -location [list $x $height] -pin_size {0.2 1.0} -force_to_die_boundary }
    west { place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary }
    east { place_pin -pin_name $name -layer Metal3 -location [list $width $y] -pin_size {1.0 0.2} -force_to_die_boundary }
  }
}

# South: six lane slices of three channels each, channel 0 westmost
set slice [expr {$core_width / 6.0}]
set pitch [expr {$slice / 36.0}]
for {set channel 0} {$channel < 18} {incr channel} {
  set lane [expr {$channel / 3}]
  for {set bit 0} {$bit < 12} {incr bit} {
    set index [expr {($channel % 3) * 12 + $bit}]
    set x [expr {$core_x + $lane * $slice + ($index + 0.5) * $pitch}]
    place_edge_pin "adc_data\[[expr {$channel * 12 + $bit}]\]" south $x
  }
}

# The compute clock and the strobe come in at the centre of the south edge, between lanes 2 and 3
set centre [expr {$core_x + $core_width / 2.0}]
place_edge_pin clk south [expr {$centre - 1.44}]
place_edge_pin adc_strobe south [expr {$centre + 1.44}]

# East: 18 channel groups of 14 bits, channel 0 southmost, trig_strobe at the centre
set group [expr {$core_height / 18.0}]
set pitch [expr {$group / 14.0}]
for {set channel 0} {$channel < 18} {incr channel} {
  for {set bit 0} {$bit < 14} {incr bit} {
    set y [expr {$core_y + $channel * $group + ($bit + 0.5) * $pitch}]
    place_edge_pin "trig_data\[[expr {$channel * 14 + $bit}]\]" east $y
  }
}
place_edge_pin trig_strobe east [expr {$core_y + $core_height / 2.0}]

# North: AHB-Lite in the gap between SRAM columns 1 and 2, clear of their halos
lassign $::env(SRAM_COLUMNS) column0 column1 column2
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set sram_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist] getWidth] / double($dbu)}]
set gap_west [expr {$core_x + $column1 + $sram_width + $halo_x}]
set gap_east [expr {$core_x + $column2 - $halo_x}]
set fabric_pins {ahb_hresp ahb_hreadyout}
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend fabric_pins "ahb_hrdata\[$bit\]" }
lappend fabric_pins ahb_hresetn ahb_hclk ahb_hsel ahb_htrans ahb_hready ahb_hwrite
for {set bit 2} {$bit >= 0} {incr bit -1} { lappend fabric_pins "ahb_hsize\[$bit\]" }
for {set bit 14} {$bit >= 0} {incr bit -1} { lappend fabric_pins "ahb_haddr\[$bit\]" }
for {set bit 31} {$bit >= 0} {incr bit -1} { lappend fabric_pins "ahb_hwdata\[$bit\]" }
set pitch [expr {($gap_east - $gap_west) / [llength $fabric_pins]}]
set index 0
foreach name $fabric_pins {
  place_edge_pin $name north [expr {$gap_west + ($index + 0.5) * $pitch}]
  incr index
}

# West: a scan_in and scan_out pair for each chain, chains 0 to 6 from the south up and chain
# 7 at the north, with the reset and test controls in the middle
set west_pins {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == 3} {
    lappend west_pins rst_n test_mode scan_en
  }
}
set pitch [expr {$core_height / [llength $west_pins]}]
set index 0
foreach name $west_pins {
  place_edge_pin $name west [expr {$core_y + ($index + 0.5) * $pitch}]
  incr index
}
