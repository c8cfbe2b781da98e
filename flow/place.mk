# global placement: the free rows are some 35% full, so cells may gather towards their nets
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# scan chains, stitched by place once cells have one; the receive clock takes the last chain
export SCAN_CHAINS = 8
export SCAN_IN_PORT = dft_scan_in
export SCAN_OUT_PORT = dft_scan_out
export SCAN_CLOCKS = clk dn_rx_clk
export SCAN_CHAINS_PER_CLOCK = 7 1

# ports that port buffering passed over get their buffer after the stitch
export PORT_BUFFER_CELL = sg13g2_buf_1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# the reset distribution that repair_design buffered is kept from here on; the pins name the registers'
# asynchronous inputs
export RESET_PINS = RESET_B SET_B
export POST_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl

# placement timing takes the clocks at the tree's latencies at slow: clk and dn_rx_clk at the mean of
# their registers, the memories earlier (1.54, 0.83 and 1.10 ns after the tree in run 011)
export PLACE_CLOCK_LATENCY = clk 1.54 dn_rx_clk 0.83
export PLACE_MACRO_CLOCK_LATENCY = 1.10
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_clock.tcl

# placed design and its figures
export PLACED_DEF = $(FLOW_BUILD)/rp3mux_placed.def
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_reports.tcl
