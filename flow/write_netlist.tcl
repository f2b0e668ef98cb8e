# Netlist of a saved database without its physical-only cells (fill, taps, antenna diodes), as
# the flow's final stage writes it: DB in, NETLIST out
read_db $::env(DB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach type {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
      if {[string match $type [$master getType]]} { lappend physical [$master getName] }
    }
  }
}
write_verilog $::env(NETLIST) -remove_cells $physical
