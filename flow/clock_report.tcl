# Clock arrival by group of sinks, at one corner (CORNER: slow, typ or fast), on a saved
# database (ODB) with its extraction for that corner (SPEF) or placement parasitics.
#
# One corner is loaded per session, as sign-off times them. Groups follow the clocking plan of
# the specification: the IN, OUT and lane registers of each lane, the configuration registers,
# the SRAM clock pins, the clock gates' own clock pins, the other registers of clk, and the
# registers of ahb_hclk. For each group it prints the number of sinks, the least, mean and
# greatest arrival and the clock cells on the way from the port (depth). It also prints the
# mean over all registers of each clock, the greatest distance of a port register from it, and
# the clock cells by kind.

source [file join [file dirname [info script]] clock_common.tcl]

set corner $::env(CORNER)
array set libs {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
lassign $libs($corner) cells sram
read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
read_liberty $::env(SRAM_DIR)/lib/$sram.lib
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Arrivals as sign-off measures clock skew: without the SDC's timing derates
unset_timing_derate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Group of a sink, from its instance name
proc sink_group {inst} {
  if {[regexp {^lanes\[(\d)\]\.in_gate\.} $inst -> lane]} { return "gate IN $lane" }
  if {[regexp {^lanes\[(\d)\]\.out_gate\.} $inst -> lane]} { return "gate OUT $lane" }
  if {[regexp {gate_cell$} $inst]} {
    if {[regexp {^lanes\[(\d)\]\.lane\.lane_gate\.} $inst -> lane]} { return "gate lane $lane" }
    if {[regexp {^lanes\[(\d)\]\.lane\.lane_config\.} $inst -> lane]} { return "gate config $lane" }
    if {[regexp {^lanes\[(\d)\]\.lane\.lane_table\.sram_gate\.} $inst -> lane]} { return "gate SRAM $lane" }
    if {[regexp {^lanes\[(\d)\]\.} $inst -> lane]} { return "gate inner $lane" }
    return "gate other"
  }
  if {[regexp {^lanes\[(\d)\]\.lane\.lane_table\.sram\.memory$} $inst -> lane]} { return "SRAM $lane" }
  if {[regexp {^lanes\[(\d)\]\.in_word} $inst -> lane]} { return "IN $lane" }
  if {[regexp {^lanes\[(\d)\]\.word} $inst -> lane]} { return "OUT $lane" }
  if {[regexp {^lanes\[(\d)\]\.lane\.lane_config\.} $inst -> lane]} { return "config $lane" }
  if {[regexp {^lanes\[(\d)\]\.} $inst -> lane]} { return "lane $lane" }
  return "other"
}

# Clock cells between the port and a pin
proc clock_depth {pin} {
  return [llength [clock_drivers [sta::sta_to_db_pin $pin]]]
}

# Registers on port paths: those that the data inputs reach and those that reach the outputs,
# scan and test controls left out
proc clock_pin_of {pin} {
  return [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]] && [get_name $port] ne "test_mode"} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} { lappend outputs $port }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat]] {
  foreach clock_pin [clock_pin_of $pin] {
    lappend port_registers [get_full_name $clock_pin]
  }
}
set port_registers [lsort -unique $port_registers]

array set arrivals {}
array set depths {}
array set clock_of {}
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical *gate_cell/CLK]] {
  set name [get_full_name $pin]
  set inst [get_full_name [get_cells -of_objects $pin]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set group [sink_group $inst]
  if {$clock eq "hclk"} { set group "hclk [lindex [split $group] 0]" }
  lappend arrivals($group) $arrival
  lappend depths($group) [clock_depth $pin]
  set pin_arrival($name) $arrival
  set pin_clock($name) $clock
  # The mean counts registers and SRAMs, not the gates' own pins
  if {![string match *gate_cell $inst]} {
    lappend clock_of($clock) $arrival
  }
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

puts "corner $corner"
puts [format "%-16s %6s %8s %8s %8s %8s %6s" group sinks least mean greatest spread depth]
foreach group [lsort -dictionary [array names arrivals]] {
  set values $arrivals($group)
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set dmin [tcl::mathfunc::min {*}$depths($group)]
  set dmax [tcl::mathfunc::max {*}$depths($group)]
  puts [format "%-16s %6d %8.3f %8.3f %8.3f %8.3f %3d-%-3d" $group [llength $values] $least [mean $values] \
    $most [expr {$most - $least}] $dmin $dmax]
}
foreach clock [lsort [array names clock_of]] {
  set values $clock_of($clock)
  set center [mean $values]
  puts [format "clock %s: %d registers, mean %.3f, least %.3f, greatest %.3f" $clock [llength $values] \
    $center [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  # Port registers apart from the clock gates on port paths, whose own pins lead their
  # registers by a gate delay
  foreach kind {register gate} {
    set worst 0.0
    set worst_pin ""
    foreach pin $port_registers {
      if {![info exists pin_clock($pin)] || $pin_clock($pin) ne $clock} continue
      if {[string match *gate_cell/CLK $pin] != ($kind eq "gate")} continue
      set distance [expr {abs($pin_arrival($pin) - $center)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_pin $pin
      }
    }
    if {$worst_pin ne ""} {
      puts [format "clock %s: port %s farthest from the mean %.3f ns (%s, %.3f)" $clock $kind $worst \
        $worst_pin $pin_arrival($worst_pin)]
    }
  }
}

# Clock cells by kind
array set kinds {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    regsub {[0-9]+} [$inst getName] N kind
    regsub {^.*\.} $kind {} kind
    incr kinds([list $master $kind])
  }
}
foreach kind [lsort [array names kinds]] {
  puts [format "clock cells %-44s %5d" $kind $kinds($kind)]
}
set hold 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold }
}
puts "hold buffers $hold"

# Clock path of each pin named in TRACE: every cell from the pin back to the port, with its
# place and the arrival at its output
if {[info exists ::env(TRACE)]} {
  foreach name $::env(TRACE) {
    puts "trace $name [format %.3f [get_property [get_pins $name] arrival_max_rise]]"
    foreach driver [clock_drivers [sta::sta_to_db_pin [get_pins $name]]] {
      set inst [$driver getInst]
      set net [$driver getNet]
      set pin [get_pins [pin_name $driver]]
      lassign [$inst getLocation] x y
      puts [format "  %-50s %-16s %7.1f %7.1f %6.3f fanout %d" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [get_property $pin arrival_max_rise] \
        [expr {[llength [$net getITerms]] - 1}]]
    }
  }
}
