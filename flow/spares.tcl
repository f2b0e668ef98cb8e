# Spare cells, after global placement (the specification's section Spare cells)
#
# flow/spare_plan.json (written by scripts/spare_plan.py) gives the kit of a cluster and each
# cluster's place from the core's south-west corner. A cluster's cells are set down in rows
# about its place, for detailed placement to legalize with the rest. Every spare input is tied
# through the cluster's own tie cells, each serving at most tie_fanout pins: tie-low on every
# logic input and flop data input, tie-high on the flops' RESET_B. Spare flops take the clock
# at the net of the cluster's clock port, ahead of the tree, and scan_en at SCE; scan stitching
# then puts them on the chains. Logic spares and the tie cells are dont_touch. The flops are left free, because
# the tree builder cannot take a dont_touch sink.

package require json

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_file [open $::env(SPARE_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fanout [dict get $plan tie_fanout]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_low [[ord::get_db] findMaster [lindex $::env(TIE_LOW) 0]]
set tie_low_port [lindex $::env(TIE_LOW) 1]
set tie_high [[ord::get_db] findMaster [lindex $::env(TIE_HIGH) 0]]
set tie_high_port [lindex $::env(TIE_HIGH) 1]
# Row width of a cluster as set down, in um
set cluster_width 40.0

# Tie nets of a cluster, each opened with its own tie cell and filled up to the fanout limit
proc ::spare_tie {cluster kind} {
  upvar 1 block block fanout fanout ties ties cells cells
  upvar 1 tie_low tie_low tie_low_port tie_low_port tie_high tie_high tie_high_port tie_high_port
  if {![dict exists $ties $kind] || [lindex [dict get $ties $kind] 1] >= $fanout} {
    set number [llength [lsearch -all -glob [lmap inst $cells { $inst getName }] "spare_${cluster}_tie${kind}_*"]]
    set name "spare_${cluster}_tie${kind}_$number"
    set master [expr {$kind eq "lo" ? $tie_low : $tie_high}]
    set port [expr {$kind eq "lo" ? $tie_low_port : $tie_high_port}]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "spare_${cluster}_${kind}_$number"]
    [$inst findITerm $port] connect $net
    lappend cells $inst
    dict set ties $kind [list $net 0]
  }
  lassign [dict get $ties $kind] net count
  dict set ties $kind [list $net [expr {$count + 1}]]
  return $net
}

set created 0
set untouched {}
foreach cluster [dict get $plan clusters] {
  set name [dict get $cluster name]
  set cx [expr {[$core xMin] + round([dict get $cluster x] * $dbu)}]
  set cy [expr {[$core yMin] + round([dict get $cluster y] * $dbu)}]
  set clock_net [[$block findBTerm [dict get $cluster clock]] getNet]
  set ties [dict create]
  set cells {}
  set number 0
  dict for {master_name count} [dict get $plan kit] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 751 "spare plan names $master_name, which the platform does not have"
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master [format "spare_%s_%02d" $name $number]]
      incr number
      lappend cells $inst
      if {[$inst findITerm SCD] ne "NULL"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm D] connect [::spare_tie $name lo]
        [$inst findITerm RESET_B] connect [::spare_tie $name hi]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        $iterm connect [::spare_tie $name lo]
      }
      lappend untouched $inst
    }
  }

  # Rows about the cluster's place, the flops first
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set row_limit [expr {round($cluster_width * $dbu)}]
  set rows [expr {int(ceil(double($total) / $row_limit))}]
  set x0 [expr {$cx - $row_limit / 2}]
  set x $x0
  set y [expr {$cy - ($rows * $row_height) / 2}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $row_limit} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
    if {[string match *tie* [[$inst getMaster] getName]]} {
      lappend untouched $inst
    }
  }
  incr created [llength $cells]
}
utl::info FLW 752 "Spare cells: [llength [dict get $plan clusters]] clusters, $created cells with their tie cells."

# Supplies first, since global_connect passes over dont_touch cells
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
