# Scan stitching by placement

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# Clock root of a flop: the clock port reached back through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      utl::error FLW 721 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      utl::error FLW 722 "clock net [$net getName] is driven by [$inst getName], neither a gate nor a buffer"
    }
    set net [$input getNet]
  }
}

# Chain order: the lower half of a group runs east, its upper half comes back west, so both
# ends of every chain lie near the scan pins on the west edge
proc serpentine {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -real -increasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap flop [concat $lower $upper] { lindex $flop 0 }]
}

# Scan flops by domain, with their placed centres. Timing-driven placement may already have
# given a flop a stronger scan cell, so every cell with a scan data pin counts.
set domains [dict create clk {} ahb_hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 723 "[$inst getName] is clocked from $root"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Seven equal groups of clk flops from south to north, then the ahb_hclk flops
set compute [lsort -real -index 2 [dict get $domains clk]]
set size [expr {int(ceil([llength $compute] / 7.0))}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [serpentine [lrange $compute [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
}
lappend chains [serpentine [dict get $domains ahb_hclk]]

# A chain must not end on a synchronizer's first stage, whose output would then also reach
# scan_out. Such a flop moves to the head of its chain.
set stitched {}
foreach flops $chains {
  set last [lindex $flops end]
  if {[string match *first_stage* [$last getName]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 $last]
  }
  lappend stitched $flops
}

# Stitch. The tie cell that held scan_out low is removed with its net.
set chain 0
foreach flops $stitched {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  [$input_buffer findITerm X] connect $input_net
  set previous $input_net

  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $previous
    }
  }

  set tie_net [$scan_out getNet]
  set ties [$tie_net getITerms]
  if {[llength $ties] != 1 || ![string match *tielo* [[[[lindex $ties 0] getInst] getMaster] getName]]} {
    utl::error FLW 725 "scan_out\[$chain\] is not held by a tie cell of its own"
  }
  $scan_out disconnect
  odb::dbInst_destroy [[lindex $ties 0] getInst]
  odb::dbNet_destroy $tie_net

  set output_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $output_net
  set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm X] connect $output_net

  # Port buffers start at the core edge beside their pins and are legalized with the rest
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach {buffer bterm} [list $input_buffer $scan_in $output_buffer $scan_out] {
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$core xMin] [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $row_height)}]
    $buffer setPlacementStatus PLACED
  }

  utl::info FLW 724 "Scan chain $chain: [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]."
  incr chain
}

global_connect
