# Shared tie cells, after global placement
#
# A group of pins starts at the lowest, then westmost pin not yet served and takes up to
# TIE_FANOUT pins within TIE_REACH/2 um of it, nearest first. Its tie cell goes to the centre of
# the group's bounding box, so every pin lies within TIE_REACH um of it. Ties on nets that reach
# a port (the scan outputs, held low until stitching) keep their own cells.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(TIE_FANOUT)
set radius [expr {round($::env(TIE_REACH) * $dbu / 2.0)}]

# SRAM outlines with their halo
lassign $::env(TIE_MACRO_HALO) halo_x halo_y
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}

proc ::tie_pin_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [lrange $xy 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {kind setting} {hi TIE_HIGH lo TIE_LOW} {
  lassign $::env($setting) master_name port
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]

  # Pins held by this kind of tie cell, and the cells that hold them now
  set loads {}
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [::tie_pin_xy $iterm] x y
      lappend loads [list $iterm $x $y [$iterm getId]]
    }
    lappend old_cells $inst
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 3 $loads]]
  set loads [lsort -integer -index 2 $loads]
  set pins_before [llength $loads]

  # Groups by place
  set free $loads
  set groups {}
  while {[llength $free] > 0} {
    lassign [lindex $free 0] seed sx sy
    set near {}
    set index 0
    foreach load $free {
      lassign $load iterm x y
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance <= $radius} {
        lappend near [list $index $distance]
      }
      incr index
    }
    set near [lrange [lsort -integer -index 1 [lsort -integer -index 0 $near]] 0 [expr {$fanout - 1}]]
    set taken [lsort -integer -decreasing [lmap entry $near { lindex $entry 0 }]]
    set group {}
    foreach index $taken {
      lappend group [lindex $free $index]
      set free [lreplace $free $index $index]
    }
    lappend groups $group
  }

  # Old tie cells and nets go first, then one tie cell and net for each group
  foreach inst $old_cells {
    set net [[$inst findITerm $port] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
  set number 0
  foreach group $groups {
    set xs [lmap load $group { lindex $load 1 }]
    set ys [lmap load $group { lindex $load 2 }]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    # A group at an SRAM's pins has its centre on the macro's edge: the cell goes to the row
    # beside that edge, outside the halo
    foreach macro $macros {
      lassign $macro left bottom right top
      if {$cx > $left && $cx < $right && $cy > $bottom && $cy < $top} {
        set cy [expr {$cy - $bottom < $top - $cy ? $bottom - $height : $top + $height}]
      }
    }
    set inst [odb::dbInst_create $block $master "shared_tie${kind}_$number"]
    set net [odb::dbNet_create $block "shared_tie${kind}_net_$number"]
    [$inst findITerm $port] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    $inst setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
    $inst setPlacementStatus PLACED
    incr number
  }
  utl::info FLW 741 "Tie cells $master_name: [llength $old_cells] for $pins_before pins replaced by $number shared ones."
}

global_connect
