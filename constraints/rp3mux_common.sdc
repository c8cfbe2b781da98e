# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name dn_rx_clk -period $period [get_ports dn_rx_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set receive [at_mean_arrival dn_rx_clk]

# west: upstream link
set up_inputs [get_ports {up_rx_data[*] up_rx_k[*] up_rx_valid}]
set up_outputs [get_ports {up_tx_data[*] up_tx_k[*] up_tx_valid}]
set_input_delay {*}$core -max 3.3 $up_inputs
set_input_delay {*}$core -min 0.0 $up_inputs
set_output_delay {*}$core -max 3.3 $up_outputs
set_output_delay {*}$core -min 0.0 $up_outputs

# east: downstream link, receive side on its own clock
set dn_inputs [get_ports {dn_rx_data[*] dn_rx_k[*] dn_rx_valid}]
set dn_outputs [get_ports {dn_tx_data[*] dn_tx_k[*] dn_tx_valid}]
set_input_delay {*}$receive -max 3.3 $dn_inputs
set_input_delay {*}$receive -min 0.0 $dn_inputs
set_output_delay {*}$core -max 3.3 $dn_outputs
set_output_delay {*}$core -min 0.0 $dn_outputs

# north: front end
set loc_inputs [get_ports {loc_in_data[*] loc_in_valid loc_out_ready}]
set loc_outputs [get_ports {loc_out_data[*] loc_out_valid loc_in_ready}]
set_input_delay {*}$core -max 4.4 $loc_inputs
set_input_delay {*}$core -min 0.0 $loc_inputs
set_output_delay {*}$core -max 4.4 $loc_outputs
set_output_delay {*}$core -min 0.0 $loc_outputs

# south: test, BIST, frame strobes and node address strap
set south_inputs [get_ports {dft_scan_en dft_test_mode dft_scan_in[0] dft_scan_in[1] dft_scan_in[2] dft_scan_in[3]
                             dft_scan_in[4] dft_scan_in[5] dft_scan_in[6] bist_start frm_sync cfg_node_addr[*]}]
set south_outputs [get_ports {dft_scan_out[0] dft_scan_out[1] dft_scan_out[2] dft_scan_out[3] dft_scan_out[4]
                              dft_scan_out[5] dft_scan_out[6] bist_done bist_fail[*] frm_rx}]
set_input_delay {*}$core -max 3.7 $south_inputs
set_input_delay {*}$core -min 0.0 $south_inputs
set_output_delay {*}$core -max 3.7 $south_outputs
set_output_delay {*}$core -min 0.0 $south_outputs

# south: the scan chain of the receive clock is chain 7
set_input_delay {*}$receive -max 3.7 [get_ports {dft_scan_in[7]}]
set_input_delay {*}$receive -min 0.0 [get_ports {dft_scan_in[7]}]
set_output_delay {*}$receive -max 3.7 [get_ports {dft_scan_out[7]}]
set_output_delay {*}$receive -min 0.0 [get_ports {dft_scan_out[7]}]
set_input_delay {*}$receive -max 3.7 -add_delay [get_ports dft_scan_en]
set_input_delay {*}$receive -min 0.0 -add_delay [get_ports dft_scan_en]

# resets: each keeps its edge's budget, so that a reset read as data by a synchronizer is an
# endpoint with a launch, and the bounds below take over every path from it
set_input_delay {*}$core -max 3.7 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$receive -max 3.3 [get_ports dn_rx_rst_n]
set_input_delay {*}$receive -min 0.0 [get_ports dn_rx_rst_n]
# max delay: rst_n is asserted asynchronously and released through reset_sync, so its paths
# get a bound of one period from the pin instead of a clocked budget
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# false path, hold: an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]
# max delay: dn_rx_rst_n is asynchronous to both clocks and reaches the reset_sync of each domain
set_max_delay -ignore_clock_latency -from [get_ports dn_rx_rst_n] $period
# false path, hold: an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports dn_rx_rst_n]

# receive to core crossing
# max delay: the Gray pointers of rx_cdc_fifo pass through sync_2ff and its words are read only once the
# synchronized pointer shows them written, so one period bounds the skew between pointer bits and words
set_max_delay -ignore_clock_latency -from [get_clocks dn_rx_clk] -to [get_clocks clk] $period
# max delay: the read pointer returns to the receive clock through sync_2ff, bounded alike
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks dn_rx_clk] $period
# false path, hold: the two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks dn_rx_clk] -to [get_clocks clk]
# false path, hold: the same for the returning pointer
set_false_path -hold -from [get_clocks clk] -to [get_clocks dn_rx_clk]
