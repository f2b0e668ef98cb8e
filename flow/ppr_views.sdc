# Functional mode for the block's timing models: clock ports undriven, outputs unloaded

# write_timing_model adds the delay of the clock port's driving cell to every arc, while the
# integrating design brings its own clock tree. It also builds each output table from the delay
# at the SDC's load and takes out the driver's delay at the pin's own capacitance only, so an
# external load would shift every clock-to-output arc. OpenSTA cannot remove a driving cell or
# a load once set, so both are filtered as the functional file is read.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {
  set data_ports {}
  foreach port [all_inputs -no_clocks] {
    dict set data_ports [get_full_name $port] 1
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[dict exists $data_ports [get_full_name $port]]} {
      lappend kept $port
    }
  }
  functional_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

rename set_load functional_set_load
proc set_load {args} {}

source [file join [file dirname [file normalize [info script]]] ppr_func.sdc]

rename set_driving_cell ""
rename functional_set_driving_cell set_driving_cell
rename set_load ""
rename functional_set_load set_load
