# Scan shift: both clocks at 25 MHz, every port held to 10 ns

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift: scan muxes take SCD, every clock gate is open, and rst_n reaches the flops directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Compute-clock ports: chains 0 to 6, ADC bus, trigger outputs and the compute reset
set compute [at_mean_arrival clk]
set compute_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] adc_data[*] adc_strobe rst_n}]
set compute_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] trig_data[*] trig_strobe}]
set_input_delay {*}$compute -max 10.0 $compute_inputs
set_input_delay {*}$compute -min 0.0 $compute_inputs
set_output_delay {*}$compute -max 10.0 $compute_outputs
set_output_delay {*}$compute -min 0.0 $compute_outputs

# Fabric-clock ports: chain 7 and AHB-Lite
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {scan_in[7] ahb_hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans ahb_hsize[*] ahb_hwdata[*]}]
set fabric_outputs [get_ports {scan_out[7] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Clock-domain crossings
# Each chain runs on one clock, so no shift path crosses. The functional crossings of the
# bridge still exist, and keep one destination period as their bound.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The two clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Acknowledge, compute-in-reset status, held read data and response, one hclk period
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The two clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
