# Inclusive peak threshold on release 1.1's routed layout
#
# The edits come from eco/peak_patch.py: in each lane one input pin of the threshold
# comparator's last gate is joined to another net, and the cells that then drive nothing are
# removed. No cell is added or moved, so the holes get fill cells of their own and only the
# nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set ::touched [dict create]

proc eco_find {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 740 "[string tolower $kind] $name is not in the database"
  }
  return $object
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[eco_find Inst $inst_name] findITerm $pin]
  set net [eco_find Net $net_name]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    utl::error FLW 741 "$inst_name/$pin is not connected in the frozen layout"
  }
  dict set ::touched [$old getName] 1
  dict set ::touched $net_name 1
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 742 "$inst_name/$pin moved from [$old getName] to $net_name"
}

proc eco_remove {inst_name} {
  set inst [eco_find Inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] 1
    }
  }
  utl::info FLW 743 "$inst_name ([[$inst getMaster] getName]) removed"
  odb::dbInst_destroy $inst
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

source $::env(ECO_EDITS)

# Nets left with no pins go; the others lose their wires and are routed again
set rerouted 0
dict for {name _} $::touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      utl::error FLW 744 "$name keeps a single pin after the edits"
    }
    utl::info FLW 745 "$name has no pins left and is removed"
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 746 "$rerouted nets to route again"

# Fill in the removed cells' sites only; every other cell keeps its place
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement -verbose

global_route -end_incremental

# The tree's nets carry non-default rules of twice the kit's spacing. Reloaded, the router
# finds that spacing broken 747 times in release 1.1's layout, where clock pins sit next to the
# rails and to each other, though the kit's rules hold, and it then redraws some 270 clock nets
# far from the change. The rules' spacing is set to the kit's while the changed nets are
# routed and put back afterwards, so the clock wires stay as they are and a new wire may pass
# a clock wire at the kit's spacing.
set tech [ord::get_db_tech]
set spacings {}
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    lappend spacings $layer_rule [$layer_rule getSpacing]
    $layer_rule setSpacing [$layer getSpacing]
  }
}
utl::info FLW 747 "[expr {[llength $spacings] / 2}] layer rules routed at the kit's spacing"

# With the rules at the kit's spacing the router writes every net under them back with default
# segments (TAPER in the DEF), in the same places. Their wires are copied first, and each copy
# goes back where the router left the net's shapes as they were.
proc wire_shapes {wire} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        lappend shapes [list [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set copies [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [dict exists $::touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append $wire
  dict set copies [$net getName] [list $copy [wire_shapes $wire]]
}

set route_args [list -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/5_peak_eco_drc.rpt]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
foreach {layer_rule spacing} $spacings {
  $layer_rule setSpacing $spacing
}
set restored 0
dict for {name saved} $copies {
  lassign $saved copy shapes
  set net [$block findNet $name]
  if {[wire_shapes [$net getWire]] eq $shapes} {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    incr restored
  } else {
    utl::info FLW 752 "$name redrawn by the router"
    odb::dbWire_destroy $copy
  }
}
utl::info FLW 753 "$restored of [dict size $copies] wires under non-default rules kept as they were"
check_antennas
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
