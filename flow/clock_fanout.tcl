# Clock nets over the kit's fanout limit
#
# Where all sinks of a gated clock lie close together, the tree builder hangs sixteen leaf
# buffers straight on the root buffer. We split the loads of any such clock net into groups of
# eight along x, each behind a new buffer at its group's centre.

set limit 8
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set split 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [$inst getMaster] eq $diode} continue
    lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" {*}[$inst getLocation]]
  }
  if {[llength $loads] <= $limit} continue

  set loads [lsort -integer -index 1 $loads]
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    set pins [lmap member $members { get_pins [lindex $member 0] }]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_split_${split}_$group -net_name clock_split_net_${split}_$group
  }
  utl::info FLW 741 "[$net getName]: [llength $loads] loads split behind $groups buffers"
  incr split
}
