# Clock gate enables against the balanced lean tree
#
# A gate with its balancing delay below it runs up to 2 ns ahead of its registers, and its
# enable pays that in setup. Once setup has been repaired, where an enable still has less than
# CLOCK_ENABLE_MARGIN ns of setup slack at the slow corner, the delay cells nearest the gate
# move ahead of it, one at a time, until the margin is met. The registers' arrival stays as
# balanced.

source $::env(FLOW_SCRIPTS)/clock_common.tcl

set margin $::env(CLOCK_ENABLE_MARGIN)
set block [ord::get_db_block]
set delays {sg13g2_buf_4 0.13 sg13g2_dlygate4sd3_1 0.6}

proc enable_slack {gate} {
  return [get_property [get_pins [$gate getName]/GATE] slack_max]
}

# The delay cell right below a gate, if its output feeds one
proc first_delay {gate} {
  set loads {}
  foreach iterm [[[output_iterm $gate] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  set inst [[lindex $loads 0] getInst]
  if {![string match clock_delay_* [$inst getName]]} { return "" }
  return $inst
}

repair_timing_helper -setup

set moved 0
set gates 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set slack [enable_slack $gate]
  if {$slack eq "" || $slack >= $margin} continue
  set needed [expr {$margin - $slack}]
  set clock_pin [get_pins [$gate getName]/CLK]
  lassign [$gate getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  while {$needed > 0} {
    set cell [first_delay $gate]
    if {$cell eq ""} break
    set master [[$cell getMaster] getName]
    bypass_cell $cell
    estimate_parasitics -placement
    set name clock_enable_delay_$moved
    insert_buffer -buffer_cell $master -load_pins $clock_pin -location $location \
      -buffer_name $name -net_name ${name}_net
    [[clock_input $gate] getNet] setSigType CLOCK
    set needed [expr {$needed - [dict get $delays $master]}]
    incr moved
  }
  incr gates
  estimate_parasitics -placement
  utl::info FLW 781 [format "%s: enable slack %.3f ns, %.3f ns after moving delay ahead" [$gate getName] \
    $slack [enable_slack $gate]]
}
utl::info FLW 782 "$moved delay cells moved ahead of $gates clock gates"
