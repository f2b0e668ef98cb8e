# Lane SRAMs in three columns facing a common back-end band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set master [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set columns $::env(SRAM_COLUMNS)

# Lane 2k+1 sits in the north row, flush with the core top, pins facing south. Lane 2k sits
# one band lower, mirrored about x so that its pins face north into the same band.
set north_y [expr {$core_top - $sram_height}]
set south_y [expr {$north_y - $::env(SRAM_BAND) - $sram_height}]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$master getName]} continue
  set name [$inst getName]
  if {![regexp {lanes\\?\[(\d+)\\?\]} $name -> lane]} {
    utl::error FLW 701 "SRAM $name belongs to no lane"
  }
  set x [expr {$core_x + [lindex $columns [expr {$lane / 2}]]}]
  if {$lane % 2} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 6} {
  utl::error FLW 702 "found $placed lane SRAMs, six expected"
}
