# Clock latency balancing against the timer
#
# The tree is built without the tree builder's delay buffers. Here every branch of each clock
# is delayed to the latest branch beside it, as the timer measures the finished tree, level by
# level from the innermost clock gates up to the ports. A branch (a head) is a clock gate, a
# subtree that holds only registers, or a register hanging on a net that also feeds gates.
# Delay that all heads below a tree buffer need goes once ahead of that buffer, the rest ahead
# of each head. With CLOCK_TREE = lean, a clock gate's delay goes below it instead, between
# the gate and its loads, where it stops with the gate, and no shared delay goes ahead of a
# tree buffer that feeds a gate. The SRAM clock gates are then set SRAM_CLOCK_EARLY ns ahead of the registers
# that capture the SRAM's data. Arrivals are taken without the SDC's derates, as sign-off
# measures clock skew.

set ::delay_cell sg13g2_buf_4
set ::step 0.13
set ::long_delay_cell sg13g2_dlygate4sd3_1
set ::long_step 0.6
set ::tolerance 0.035
set ::early $::env(SRAM_CLOCK_EARLY)
set ::gate_master sg13g2_slgcp_1
set ::inserted 0
set ::delay_below_gates [expr {$::env(CLOCK_TREE) eq "lean"}]
set block [ord::get_db_block]
unset_timing_derate

source $::env(FLOW_SCRIPTS)/clock_common.tcl

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Kind of a load on a clock net: buffer, gate, register, or other (dummy loads, diodes)
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master eq $::gate_master && $pin eq "CLK"} {
    if {[[output_iterm $inst] getNet] eq "NULL"} { return other }
    return gate
  }
  if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $pin eq "A"} {
    set out [output_iterm $inst]
    if {[$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} { return buffer }
    return other
  }
  if {[$inst isBlock] && $pin eq "A_CLK"} { return register }
  if {$pin eq "CLK" && [[$inst getMaster] isSequential]} { return register }
  return other
}

proc net_loads {net} {
  set loads {}
  if {$net eq "NULL" || $net eq ""} { return $loads }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

# Register clock pins below a net, through buffers and gates
proc registers_below {net} {
  set found {}
  foreach iterm [net_loads $net] {
    switch [load_kind $iterm] {
      register { lappend found $iterm }
      buffer - gate { lappend found {*}[registers_below [[output_iterm [$iterm getInst]] getNet]] }
    }
  }
  return $found
}

# Whether a buffer's subtree reaches a gate before any further gate
proc holds_gate {net} {
  foreach iterm [net_loads $net] {
    switch [load_kind $iterm] {
      gate { return 1 }
      buffer { if {[holds_gate [[output_iterm [$iterm getInst]] getNet]]} { return 1 } }
    }
  }
  return 0
}

# Heads of one level: the loads at which branches start, below a driver's net
proc level_heads {net} {
  set heads {}
  foreach iterm [net_loads $net] {
    switch [load_kind $iterm] {
      gate - register { lappend heads $iterm }
      buffer {
        set below [[output_iterm [$iterm getInst]] getNet]
        if {[holds_gate $below]} {
          lappend heads {*}[level_heads $below]
        } else {
          lappend heads $iterm
        }
      }
    }
  }
  return $heads
}

# Tree buffers of one level above its heads, parents first
proc level_buffers {net heads} {
  set found {}
  foreach iterm [net_loads $net] {
    if {[load_kind $iterm] eq "buffer" && [lsearch -exact $heads $iterm] < 0} {
      lappend found $iterm
      lappend found {*}[level_buffers [[output_iterm [$iterm getInst]] getNet] $heads]
    }
  }
  return $found
}

proc insert_delay {iterm count} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set below [expr {$::delay_below_gates && [load_kind $iterm] eq "gate"}]

  # Delay cells carry the bulk at a third of the power of buffers, and a buffer drives the head,
  # or the gate's loads. Below a gate each cell goes next to the gate's output, so the buffers
  # come first there.
  set long [expr {max(0, int(floor(($count - 1) * $::step / $::long_step)))}]
  set short [expr {$count - int(round($long * $::long_step / $::step))}]
  if {$below} {
    set cells [concat [lrepeat $short $::delay_cell] [lrepeat $long $::long_delay_cell]]
  } else {
    set cells [concat [lrepeat $long $::long_delay_cell] [lrepeat $short $::delay_cell]]
  }
  foreach cell $cells {
    set name clock_delay_$::inserted
    if {$below} {
      set pins [lmap load [net_loads [[output_iterm $inst] getNet]] { get_pins [pin_name $load] }]
    } else {
      set pins [get_pins [pin_name $iterm]]
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_net
    # The new cell: the driver of the head's net, or the one load of the gate's output
    if {$below} {
      set new [[lindex [net_loads [[output_iterm $inst] getNet]] 0] getInst]
    } else {
      set new [[net_driver [$iterm getNet]] getInst]
    }
    [[output_iterm $new] getNet] setSigType CLOCK
    if {$cell eq $::delay_cell} { lappend ::private([pin_name $iterm]) [$new getName] }
    incr ::inserted
  }
}

# A private delay buffer goes: its loads join its input net
proc remove_delay {iterm} {
  set key [pin_name $iterm]
  set name [lindex $::private($key) end]
  set ::private($key) [lrange $::private($key) 0 end-1]
  bypass_cell [[ord::get_db_block] findInst $name]
}

# Mean arrival below a head, and the registers that set it
proc head_mean {iterm} {
  if {[load_kind $iterm] eq "register"} { return [arrival $iterm] }
  set below [registers_below [[output_iterm [$iterm getInst]] getNet]]
  if {[llength $below] == 0} { return "" }
  return [mean [lmap pin $below { arrival $pin }]]
}

proc is_sram_gate {iterm} {
  if {[load_kind $iterm] ne "gate"} { return 0 }
  set below [registers_below [[output_iterm [$iterm getInst]] getNet]]
  return [expr {[llength $below] == 1 && [[[lindex $below 0] getInst] isBlock]}]
}

# Target of an SRAM gate: ahead of the mean clock of the registers that capture its data
proc sram_target {iterm} {
  set memory [[lindex [registers_below [[output_iterm [$iterm getInst]] getNet]] 0] getInst]
  set outputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == output"]
  set arrivals {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 761 "[$memory getName]: the SRAM's data reaches no register"
  }
  return [expr {[mean $arrivals] - $::early}]
}

proc balance_level {driver_name net} {
  set heads {}
  foreach head [level_heads $net] {
    if {[head_mean $head] ne ""} { lappend heads $head }
  }
  if {[llength $heads] < 2} return

  # Target: the latest branch other than the SRAM gates
  array set target {}
  set latest -1.0
  foreach head $heads {
    if {![is_sram_gate $head]} {
      set latest [expr {max($latest, [head_mean $head])}]
    }
  }
  foreach head $heads {
    if {![is_sram_gate $head]} { set target([pin_name $head]) $latest }
  }

  # Shared delay ahead of tree buffers, parents first
  array set need {}
  foreach head $heads {
    if {[info exists target([pin_name $head])]} {
      set need([pin_name $head]) [expr {$target([pin_name $head]) - [head_mean $head]}]
    }
  }
  foreach buffer [level_buffers $net $heads] {
    set below [level_heads [[output_iterm [$buffer getInst]] getNet]]
    set shared {}
    foreach head $below {
      if {[info exists need([pin_name $head])]} { lappend shared $need([pin_name $head]) }
    }
    if {[llength $shared] < [llength $below] || [llength $shared] == 0} continue
    if {$::delay_below_gates && [llength [lsearch -all -inline [lmap head $below { load_kind $head }] gate]] > 0} continue
    set count [expr {int(floor([tcl::mathfunc::min {*}$shared] / $::step))}]
    if {$count < 1} continue
    insert_delay $buffer $count
    foreach head $below {
      set need([pin_name $head]) [expr {$need([pin_name $head]) - $count * $::step}]
    }
  }

  # Private delay ahead of each head, corrected against the timer
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    foreach head $heads {
      set key [pin_name $head]
      if {[is_sram_gate $head]} {
        if {$pass == 0} continue
        set target($key) [sram_target $head]
      }
      if {![info exists target($key)]} continue
      set error [expr {$target($key) - [head_mean $head]}]
      set tolerance $::tolerance
      if {[is_sram_gate $head]} { set tolerance [expr {$::step / 2.0}] }
      set count [expr {int(floor((abs($error) + $tolerance) / $::step))}]
      if {$error < 0} { set count [expr {-$count}] }
      if {$count > 0} {
        insert_delay $head $count
      }
      while {$count < 0 && [info exists ::private($key)] && [llength $::private($key)] > 0} {
        remove_delay $head
        incr count
      }
    }
  }

  estimate_parasitics -placement
  set worst 0.0
  foreach head $heads {
    if {[info exists target([pin_name $head])]} {
      set worst [expr {max($worst, abs($target([pin_name $head]) - [head_mean $head]))}]
    }
  }
  utl::info FLW 762 [format "%s: %d branches to %.3f ns, worst %.3f ns off" $driver_name [llength $heads] \
    $latest $worst]
}

# The tree builder's own delay buffers go, with the register subtrees that it keeps apart from
# the gates
utl::info FLW 760 "[remove_builder_delays] delay buffers of the tree builder removed"
estimate_parasitics -placement

# Innermost gates first, then the gates above them, then the clock ports
proc gate_depth {inst} {
  set depth 0
  foreach driver [clock_drivers [clock_input $inst]] {
    if {[[[$driver getInst] getMaster] getName] eq $::gate_master} { incr depth }
  }
  return $depth
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::gate_master} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set inst [lindex $entry 1]
  balance_level [$inst getName] [[output_iterm $inst] getNet]
}
foreach port {clk ahb_hclk} {
  balance_level $port [[$block findBTerm $port] getNet]
}
utl::info FLW 763 "$::inserted clock delay buffers inserted"

# SRAM clocks against their capture registers
estimate_parasitics -placement
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::gate_master} continue
  set iterm [clock_input $inst]
  if {![is_sram_gate $iterm]} continue
  set memory_pin [lindex [registers_below [[output_iterm $inst] getNet]] 0]
  set lead [expr {[sram_target $iterm] + $::early - [arrival $memory_pin]}]
  utl::info FLW 764 [format "%s: SRAM clock %.3f ns, %.3f ns ahead of its capture registers" \
    [$inst getName] [arrival $memory_pin] $lead]
  if {abs($lead - $::early) > 0.1} {
    utl::warn FLW 765 "[$inst getName]: SRAM clock lead more than 0.1 ns from $::early ns"
  }
  incr placed
}
if {$placed != 6} {
  utl::error FLW 766 "balanced $placed SRAM clocks, six expected"
}
