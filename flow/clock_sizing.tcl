# Clock buffers sized for their loads
#
# The tree builder makes every clock buffer sg13g2_buf_16. Here each one becomes the smallest of
# sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 whose slew at every pin it drives stays within
# CLOCK_SLEW_SLOW ns at the slow corner, as the timer measures it with placement parasitics.
# Buffers are sized from the registers up, so that each level sees the input capacitance of the
# level below it as it will stay. A clock gate whose own output misses the limit gets a buffer
# beside it, sized the same way. Last, any buffer still over the limit, now that the slews into
# it have changed, is made larger.

source $::env(FLOW_SCRIPTS)/clock_common.tcl

set ::clock_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_slew_limit $::env(CLOCK_SLEW_SLOW)
set ::clock_gate_master sg13g2_slgcp_1
set block [ord::get_db_block]

# Worst slew at the input pins that a cell's output drives, at the slow corner
proc load_slew {inst} {
  set worst 0.0
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL"} { return $worst }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set slew [get_property [get_pins [pin_name $iterm]] slew_max]
    if {$slew eq ""} {
      utl::error FLW 771 "no slew at [pin_name $iterm]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# Smallest size that meets the limit, or the largest
proc size_buffer {inst} {
  set current [[$inst getMaster] getName]
  foreach size $::clock_sizes {
    if {$size ne [[$inst getMaster] getName]} {
      replace_cell [get_cells [$inst getName]] $size
    }
    if {[load_slew $inst] <= $::clock_slew_limit} break
  }
  return [expr {[[$inst getMaster] getName] ne $current}]
}

proc clock_buffers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[lsearch -exact $::clock_sizes [[$inst getMaster] getName]] < 0} continue
    lappend found [list [llength [clock_drivers [clock_input $inst]]] $inst]
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $found] { lindex $entry 1 }]
}

estimate_parasitics -placement

# Registers up
set changed 0
foreach inst [clock_buffers] {
  incr changed [size_buffer $inst]
}
utl::info FLW 772 "$changed of [llength [clock_buffers]] clock buffers resized"

# Clock gates over the limit get a buffer beside them
estimate_parasitics -placement
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::clock_gate_master} continue
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL" || [load_slew $inst] <= $::clock_slew_limit} continue
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    get_pins [pin_name $iterm]
  }]
  lassign [$inst getLocation] x y
  set name clock_gate_driver_$added
  insert_buffer -buffer_cell [lindex $::clock_sizes 0] -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net

  # The gate now drives only the new buffer, whose output takes the gate's loads
  set buffer ""
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { set buffer [$iterm getInst] }
  }
  [[output_iterm $buffer] getNet] setSigType CLOCK
  size_buffer $buffer
  incr added
}
utl::info FLW 773 "$added clock gates given a buffer"

# Buffers still over the limit are made larger, until no size changes, since each change moves
# the slew into the buffers below. A repeater on the few nets that even sg13g2_buf_16 cannot
# drive within the limit added up to 0.35 ns to the latest lane branch, and every other branch
# was then delayed to it, so those nets keep their slew.
set enlarged 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set changed 0
  foreach inst [clock_buffers] {
    if {[load_slew $inst] > $::clock_slew_limit} {
      incr changed [size_buffer $inst]
    }
  }
  incr enlarged $changed
  if {$changed == 0} break
}
set over {}
set worst 0.0
foreach inst [clock_buffers] {
  set slew [load_slew $inst]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $::clock_slew_limit} { lappend over [format "%s %.3f" [$inst getName] $slew] }
}
utl::info FLW 774 [format "%d clock buffers enlarged; worst clock slew %.3f ns at the slow corner" $enlarged $worst]
foreach entry $over {
  utl::warn FLW 776 "clock slew over $::clock_slew_limit ns at the slow corner: $entry"
}
