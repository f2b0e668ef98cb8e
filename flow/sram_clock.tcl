# SRAM clocks taken early from the tree
#
# The tree builder may balance each SRAM clock gate against the deepest registers, with a
# private chain of delay buffers. Where the SRAM's clock arrives less than SRAM_CLOCK_EARLY ns
# ahead of the mean clock of the registers that capture its data, at the slow corner, we move
# the gate's clock input up the tree to the first net early enough, and remove the buffers
# left without loads. The read into CAP gains that time, and the SRAM's address and data hold
# windows shrink by it.

set early $::env(SRAM_CLOCK_EARLY)
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ne "POWER" \
          && [[$iterm getMTerm] getSigType] ne "GROUND"} {
      return $iterm
    }
  }
  return ""
}

set handled 0
foreach gate [get_cells -hierarchical *sram_gate.gate_cell] {
  set name [get_full_name $gate]
  set gate_inst [sta::sta_to_db_inst $gate]
  set clock_iterm [$gate_inst findITerm CLK]
  set old_net [$clock_iterm getNet]
  set memory_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
  set before [clock_arrival $memory_pin]
  set start [clock_arrival [get_pins $name/CLK]]

  # Mean clock of the capture registers
  set memory [get_cells -of_objects $memory_pin]
  set captures [get_fanout -from [get_pins -of_objects $memory -filter "direction == output"] -endpoints_only -flat]
  set arrivals {}
  foreach pin $captures {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [clock_arrival $clock_pin]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 714 "$name: the SRAM's data reaches no register"
  }
  set capture [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set needed [expr {$before - ($capture - $early)}]
  if {$needed <= 0} {
    utl::info FLW 715 [format "%s: SRAM clock %.3f ns, %.3f ns ahead of its capture registers" \
      $name $before [expr {$capture - $before}]]
    incr handled
    continue
  }

  # Walk up through buffers to the first net early enough
  set net $old_net
  set chosen ""
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    if {![[$driver_inst getMaster] isCore] || ![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      break
    }
    set arrival [clock_arrival [get_pins [$driver_inst getName]/X]]
    if {$arrival <= $start - $needed} {
      set chosen $net
      break
    }
    set net [[buffer_input $driver_inst] getNet]
  }
  if {$chosen eq ""} {
    utl::warn FLW 711 "$name: no net on its clock path arrives $needed ns sooner"
    continue
  }

  $clock_iterm disconnect
  $clock_iterm connect $chosen

  # Buffers left driving nothing go
  set net $old_net
  while {$net ne $chosen} {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver_inst [[driver_iterm $net] getInst]
    set next [[buffer_input $driver_inst] getNet]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    set net $next
  }

  estimate_parasitics -placement
  set after [clock_arrival $memory_pin]
  utl::info FLW 712 [format "%s: SRAM clock %.3f ns, was %.3f ns, against %.3f ns at its capture registers" \
    $name $after $before $capture]
  incr handled
}
if {$handled != 6} {
  utl::error FLW 713 "placed $handled SRAM clocks, six expected"
}
