# Functional mode: compute and fabric clocks at speed

# Clocks
create_clock -name clk -period 8.3166 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls held off, so the scan muxes pass D and the reset synchronizer is in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ADC bus on clk
set compute [at_mean_arrival clk]
set_input_delay {*}$compute -max 3.3 [get_ports {adc_data[*] adc_strobe}]
set_input_delay {*}$compute -min 0.0 [get_ports {adc_data[*] adc_strobe}]

# Trigger outputs on clk
set_output_delay {*}$compute -max 4.2 [get_ports {trig_data[*] trig_strobe}]
set_output_delay {*}$compute -min 0.0 [get_ports {trig_data[*] trig_strobe}]

# AHB-Lite on hclk. ahb_hresetn is used as it comes, so its delay times recovery and removal.
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans ahb_hsize[*] ahb_hwdata[*]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 9.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 9.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Compute reset
# rst_n is asynchronous and reaches only the first flop of ppr_reset_sync, so it gets a bound
# of one clk period instead of a budget, and no hold check.
set_max_delay 8.3166 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock to hold against
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# Request, held address and write data pass from hclk to clk through the bridge. The compute
# side samples the held words only two clk edges after the synchronized request, so one clk
# period bounds their skew to the request.
set_max_delay 8.3166 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The two clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Acknowledge, compute-in-reset status, held read data and response pass from clk to hclk,
# bounded to one hclk period for the same reason
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The two clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Scan ports. They carry the shift mode's budget on their chain's clock, chains 0 to 6 on clk
# and chain 7 on hclk, so that they stay clocked ports with a hold check.
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$compute -max 10.0 $compute_scan_in
set_input_delay {*}$compute -min 0.0 $compute_scan_in
set_output_delay {*}$compute -max 10.0 $compute_scan_out
set_output_delay {*}$compute -min 0.0 $compute_scan_out
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]
# With scan_en held low no flop takes scan_in, so its setup is not checked in this mode
set_false_path -setup -from [get_ports {scan_in[*]}]
# scan_out is read only while shifting, and the shift mode times it
set_false_path -setup -to [get_ports {scan_out[*]}]
