# Placement checks, run once for each mode's SDC

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints. A warning while the SDC is read means a name that matches nothing.
utl::redirectStringBegin
read_sdc $::env(CHECK_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# Ports that the SDC takes out of port timing on purpose: the sources and targets of its
# false paths and maximum delays
set exempt_inputs {}
set exempt_outputs {}
set sdc [open $::env(CHECK_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {![regexp {^set_(false_path|max_delay)} $line]} continue
  if {[regexp -- {-from \[get_ports (\{[^\}]*\}|\S+)\]} $line -> pattern]} {
    lappend exempt_inputs {*}[lmap port [get_ports [string trim $pattern "{}"]] { get_full_name $port }]
  }
  if {[regexp -- {-to \[get_ports (\{[^\}]*\}|\S+)\]} $line -> pattern]} {
    lappend exempt_outputs {*}[lmap port [get_ports [string trim $pattern "{}"]] { get_full_name $port }]
  }
}
close $sdc

# Endpoints, clocks and delays. A listed port or endpoint fails unless the SDC exempts it, or
# every path into it starts at an exempt input.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks
set report [utl::redirectStringEnd]
puts -nonewline $report
set section ""
foreach line [split [string trim $report] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} continue
  set item [string trim $line]
  if {[string match {*missing set_input_delay*} $section] && $item in $exempt_inputs} continue
  if {[string match {*missing set_output_delay*} $section] && $item in $exempt_outputs} continue
  if {[string match {*unconstrained endpoint*} $section]} {
    if {$item in $exempt_outputs} continue
    set pins [get_pins -quiet $item]
    if {[llength $pins]} {
      set starts [lmap start [get_fanin -to $pins -startpoints_only -flat] { get_full_name $start }]
      set timed [lmap start $starts { if {$start in $exempt_inputs} continue; set start }]
      if {[llength $starts] && ![llength $timed]} continue
    }
  }
  lappend failures "check_setup: $section $item"
}

# SRAMs: fixed, inside the core, on the manufacturing grid, clear of each other with their
# keep-outs, and in the orientation of their row
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[regexp {lanes\\?\[(\d+)\\?\]} $name -> lane]} {
    set expected [expr {$lane % 2 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend failures "macro $name is [$inst getOrient], $expected expected"
    }
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] + $halo_x && [$other_box xMin] < [$box xMax] + $halo_x &&
        [$box yMin] < [$other_box yMax] + $halo_y && [$other_box yMin] < [$box yMax] + $halo_y} {
      lappend failures "macro $name and $other overlap with their keep-outs"
    }
  }
  lappend macros $name $box
}
if {[llength $macros] != 12} {
  lappend failures "[expr {[llength $macros] / 2}] macros placed, six expected"
}

# Standard cells: legal, and none inside a keep-out
utl::redirectStringBegin
set code [catch {check_placement -verbose} message]
set report [utl::redirectStringEnd]
if {$code} {
  puts -nonewline $report
  lappend failures "check_placement: $message"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach {name macro} $macros {
    if {[$box xMin] < [$macro xMax] + $halo_x && [$macro xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $halo_y && [$macro yMin] - $halo_y < [$box yMax]} {
      lappend failures "cell [$inst getName] lies in the keep-out of $name"
    }
  }
}

# Supplies: every supply pin on a net of its kind, and both nets joined to the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "[llength $failures] failures with [file tail $::env(CHECK_SDC)]"
if {[llength $failures]} {
  exit 1
}
