# Power of one bench run on a saved database, at each corner named in CORNERS
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_LEF)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env(LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}

read_db $::env(ODB)
# Extracted parasitics, or an estimate from the placement where SPEF_<corner> is "placement"
set estimate 0
foreach corner $::env(CORNERS) {
  if {$::env(SPEF_$corner) eq "placement"} {
    set estimate 1
  } else {
    read_spef -corner $corner $::env(SPEF_$corner)
  }
}
if {$estimate} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Activity over the bench's power window
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
puts "annotation"
report_activity_annotation

foreach corner $::env(CORNERS) {
  puts "power $corner"
  report_power -scene $corner -digits 6
}
