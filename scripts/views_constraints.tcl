# Constraints of one mode on the final layout at one corner, as the timer reads them
source [file join [file dirname [info script]] views_load.tcl]

# The SPEF goes in ahead of the SDC, because at_mean_arrival picks its reference registers from
# the latencies of the built tree with the extraction loaded at that moment
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

if {[info exists ::env(WRITTEN)]} {
  write_sdc -no_timestamp $::env(WRITTEN)
}

# Worst slack through each port
foreach port [get_ports *] {
  if {[get_property $port direction] in {power ground}} continue
  puts "slack port [get_full_name $port] setup [get_property $port slack_max]"
  puts "slack port [get_full_name $port] hold [get_property $port slack_min]"
}

# Worst slack of each check, by the clock at the endpoint
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set key "$name [string map {" " _} [$end check_role]]"
    set slack [sta::time_sta_ui [$end slack]]
    if {![info exists worst($key)] || $slack < $worst($key)} {
      set worst($key) $slack
    }
  }
}
foreach key [lsort [array names worst]] {
  puts [format "slack clock %s %.6f" $key $worst($key)]
}
