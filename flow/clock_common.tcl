# Database walks shared by the clock scripts: the balancing and sizing steps of the tree stage
# and the clock report. Each proc reads the OpenDB netlist only.

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

# The clock input of a clock buffer, delay cell, gate or register
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  if {$net eq "NULL" || $net eq ""} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

# Output pins of the clock cells between a pin and its clock port, nearest first
proc clock_drivers {iterm} {
  set found {}
  while {$iterm ne ""} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} break
    set driver [net_driver $net]
    if {$driver eq ""} break
    lappend found $driver
    set iterm [clock_input [$driver getInst]]
  }
  return $found
}

# A clock buffer or delay cell goes, and its loads join its input net
proc bypass_cell {inst} {
  set in_net [[clock_input $inst] getNet]
  set out_net [[output_iterm $inst] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  foreach load $loads {
    $load disconnect
    $load connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# The tree builder's own delay buffers go, their loads joining the net ahead of them
proc remove_builder_delays {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    bypass_cell $inst
    incr removed
  }
  return $removed
}

# The tree builder's dummy loads (cells that drive nothing, hung on clock nets to slow a
# branch) go too
proc remove_builder_loads {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkload* [$inst getName]]} continue
    set output [output_iterm $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      utl::error FLW 791 "[$inst getName] drives a net, so it is no dummy load"
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}
