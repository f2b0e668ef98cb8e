# Scan replacement ahead of the power grid

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_CELL)]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop is rebuilt in odb under its own name with its own nets. Scan data inputs stay
# open until the chains are stitched after global placement.
set names [lmap cell [all_registers -edge_triggered -cells] { [sta::sta_to_db_inst $cell] getName }]
set replaced 0
foreach name $names {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq [$scan_master getName]} continue

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 711 "$name: $::env(SCAN_CELL) has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr replaced
}
utl::info FLW 712 "Replaced $replaced flops with $::env(SCAN_CELL)."
