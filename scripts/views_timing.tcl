# Port figures of the final layout at one corner, for the check of the timing models
source [file join [file dirname [info script]] views_load.tcl]

# The SDC is read while the clocks are still ideal, so its port delays carry no reference pin
# and can be replaced below. The models hold no OCV derate and no clock uncertainty, which the
# integrating design applies to them, so both are taken out here too.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

proc port_clock {name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        return $clock
      }
    }
  }
  error "no clock is defined on port $name"
}

# Named ports: zero delay against their clock, and each output's load. Loads are set before the
# parasitics are read, since a load set after timing is not seen until the SPEF is read again.
foreach {name clock_port load} $::env(PORTS) {
  set port [get_ports $name]
  set clock [port_clock $clock_port]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
    set_load $load $port
  }
}
read_spef $::env(SPEF)

# Worst path of each edge to or from the port, against its clock
proc worst_slack {clock edges} {
  set worst ""
  foreach end [find_timing_paths {*}$edges -group_path_count 1 -endpoint_path_count 1] {
    if {[get_name [$end target_clk]] ne [get_name $clock]} continue
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no path on [get_name $clock] for $edges"
  }
  return $worst
}

# Setup is the period less the slack from a zero input delay, hold the negated slack, and
# clock to output the period less the slack to a zero output delay
foreach {name clock_port load} $::env(PORTS) {
  set port [get_ports $name]
  set clock [port_clock $clock_port]
  set period [get_property $clock period]
  foreach edge {rise fall} {
    if {[get_property $port direction] eq "input"} {
      set setup [expr {$period - [worst_slack $clock [list -${edge}_from $port -path_delay max]]}]
      set hold [expr {-[worst_slack $clock [list -${edge}_from $port -path_delay min]]}]
      puts [format "figure %s %s setup %s %.5f" $name $clock_port $edge $setup]
      puts [format "figure %s %s hold %s %.5f" $name $clock_port $edge $hold]
    } else {
      set output [expr {$period - [worst_slack $clock [list -${edge}_to $port -path_delay max]]}]
      puts [format "figure %s %s output %s %.5f load %s" $name $clock_port $edge $output $load]
    }
  }
}
