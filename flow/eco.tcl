# Repair of the routed design against extracted parasitics
#
# Global-route parasitics miss the detours and layer changes of the detailed routes, so the
# routed design is repaired for slew, capacitance, setup and hold against its extraction
# (flow/extract.tcl), and only the nets whose pins were added, resized or moved are routed
# again. Setup includes the compute reset's assertion into clock-gate enables and SRAM pins
# (flow/reset_arcs.tcl). A second round (ECO_ROUND 2) repairs the result against its own extraction, by
# resizing for setup, because the nets that the first round makes have no extraction while it
# repairs. ECO_INPUT and ECO_OUTPUT name the databases.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(FLOW_SCRIPTS)/reset_arcs.tcl
set first_round [expr {$::env(ECO_ROUND) == 1}]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells and connections as they stand, to find what the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set connections [$net getName] [net_pins $net] }
}

# Drivers of the nets over their slew or capacitance limit, by pin name, with their nets
proc over_limit_drivers {} {
  with_output_to_variable violations { report_check_types -max_slew -max_capacitance -violators }
  set drivers [dict create]
  foreach line [split $violations "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [string map {[ \[ ] \]} [lindex $line 0]]]
    if {[llength $pin] != 1} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $net
    }
  }
  return $drivers
}

# Clock buffers whose extracted wire takes the slew at a register or gate clock pin over
# ECO_CLOCK_SLEW_SLOW at the slow corner are sized up in their family, one size a pass. The tree
# stage sizes them on placement estimates, which run straight across an SRAM: in run 16 a leaf
# whose wire routing took round lane 2's SRAM reached 187 ps at the typical corner, against the
# 150 ps that the specification allows, while its estimate had stayed within the limit.
proc clock_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne ""} { set worst [expr {max($worst, $slew)}] }
  }
  return $worst
}
proc size_clock_drivers {} {
  set sized 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set resized 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} continue
      set slew [clock_load_slew $net]
      if {$slew <= $::env(ECO_CLOCK_SLEW_SLOW)} continue
      set master [[$driver getMaster] getName]
      if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] || $size >= 16} {
        utl::warn FLW 737 [format "%s (%s) drives clock pins at %.3f ns and cannot be sized up" \
          [$driver getName] $master $slew]
        continue
      }
      set larger [expr {$size * 2}]
      replace_cell [get_cells [string map {[ \[ ] \]} [$driver getName]]] sg13g2_buf_$larger
      utl::info FLW 736 [format "%s sized from %s to sg13g2_buf_%d for %.3f ns at its clock pins" \
        [$driver getName] $master $larger $slew]
      incr resized
    }
    incr sized $resized
    if {$resized == 0} break
  }
  return $sized
}
utl::info FLW 738 "[size_clock_drivers] clock buffers sized up for the slew at their clock pins"

remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

if {$first_round} {
  set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
  repair_design_helper

  # On extracted parasitics repair_design cannot rebuffer a net, so a long net that detours round
  # an SRAM can stay over its slew or capacitance limit. Such a net gets an sg13g2_buf_8 beside
  # its driver, which then drives only the buffer.
  set index 0
  dict for {name net} [over_limit_drivers] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins [string map {[ \[ ] \]} $name]]]] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive_$index -net_name eco_drive_net_$index
    incr index
  }
  utl::info FLW 734 "$index nets over their slew or capacitance limit driven by a new buffer"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
} else {
  # In run 13 the first round's fanout repair put an sg13g2_buf_1 on eleven loads of the reset
  # tree, which it timed without the new net's wire, and a configuration gate's enable went
  # from +0.60 ns to -0.09 ns. Resizing on the new extraction mends such cells in place.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap" -repair_tns 100 -verbose

  # The first round's fanout buffers are timed without their own wires too. In run 14 one
  # (an sg13g2_buf_1) came out at 321 fF on its extraction, over the 300 fF that its Liberty
  # allows. A signal driver over its capacitance or slew limit is sized up within its family,
  # in place, one size a pass; clock nets keep the sizes that the tree stage gave them.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers [dict create]
    dict for {name net} [over_limit_drivers] {
      set driver [get_pins [string map {[ \[ ] \]} $name]]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[[[$inst findITerm [get_property $driver lib_pin_name]] getNet] getSigType] eq "CLOCK"} continue
      dict set drivers [$inst getName] $inst
    }
    set resized 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} continue
      foreach larger {2 4 8 16} {
        if {$larger <= $size} continue
        set bigger [get_lib_cells -quiet */${family}_$larger]
        if {[llength $bigger] == 0} continue
        replace_cell [get_cells [string map {[ \[ ] \]} $name]] [lindex $bigger 0]
        utl::info FLW 735 "$name sized from $master to ${family}_$larger for its capacitance or slew limit"
        incr resized
        break
      }
    }
    if {$resized == 0} break
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Hold repair can give up on a few endpoints. Each gets a delay cell of its own where setup
# has room for it.
set index 0
foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [$path_end pin]
  if {[get_property $pin slack_max] < 1.0} {
    utl::warn FLW 732 "[get_full_name $pin] misses hold, with too little setup slack for a delay cell"
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
    -buffer_name eco_hold_delay_$index -net_name eco_hold_net_$index
  incr index
}
utl::info FLW 733 "$index delay cells for hold"
detailed_placement
check_placement -verbose

# Wires of every net on a new, resized or moved cell, and of every net whose pins changed, go,
# so that the router redraws them
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 731 "[dict size $touched] nets to route again"

global_route -end_incremental
set route_args [list -or_seed $::env(OR_SEED) -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt]
detailed_route {*}$route_args
# A net that routing redraws round a new diode can break the antenna rule anew. In run 17 one
# repair left lane 5's net13947 at a ratio of 201 on Metal3 against 200, so the repair and the
# route repeat while check_antennas finds a net, up to ECO_ANTENNA_ROUNDS times.
set antenna_round 0
if {[repair_antennas]} {
  detailed_route {*}$route_args
  incr antenna_round
  while {[check_antennas] && $antenna_round < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_round
  }
}
set antenna_nets [check_antennas]
utl::info FLW 739 "$antenna_round antenna repairs; $antenna_nets nets break an antenna rule"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
