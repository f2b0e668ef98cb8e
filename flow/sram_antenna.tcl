# Antenna diodes at the SRAM edges
#
# The SRAM's LEF gives no antenna areas, so the router's check cannot see nets that cross
# the macro's edge. We put a diode beside every connected input pin of each SRAM and beside
# every gate that an SRAM output drives, and let detailed placement legalize them.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode "sram_antenna_$::sram_antenna_index"]
  incr ::sram_antenna_index
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set ::sram_antenna_index 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      add_diode $block $diode $net [$box xMin] [$box yMin]
      incr count
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set location [[$load getInst] getLocation]
        add_diode $block $diode $net [lindex $location 0] [lindex $location 1]
        incr count
      }
    }
  }
}
utl::info FLW 721 "placed $count antenna diodes at the SRAM edges"
