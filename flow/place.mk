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

# the design repair after global placement keeps transitions within 0.5 ns at slow, so that no small cell
# drives a long net (flow/resize_pre.tcl)
export PLACE_MAX_TRANSITION = 0.5
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl

# the reset distribution that repair_design buffered is kept from here on; the pins name the registers'
# asynchronous inputs
export RESET_PINS = RESET_B SET_B
export POST_RESIZE_TCL = $(FLOW_DIR)/reset_tree.tcl

# placement timing after global placement takes the clocks at the tree's latencies at slow: clk and
# dn_rx_clk at the mean of their registers, the memories earlier (1.82 to 1.87, 0.90 and 1.00 to 1.12 ns
# in run 011). Timing-driven global placement keeps ideal clocks, as with the latencies the global routes
# overflowed on 326 to 500 gcell edges in place of 58. The latencies are the block's settings
# (PLACE_CLOCK_LATENCY, PLACE_MACRO_CLOCK_LATENCY and their fast twins).

# setup and hold are repaired before detailed placement: setup to the placement margin, and hold with the
# clocks at their latencies at fast (0.84 to 0.88, 0.42 and 0.48 to 0.55 ns in run 011) and the margin of
# the repair after the tree. rp3mux_deep's memory self-test inputs lost up to 1.15 ns from placement to
# sign-off in run 025, with the global routes' long nets on the upper layers, against 1.0 ns plus 0.1.
export PLACE_SETUP_MARGIN = 1.1
export PLACE_HOLD_MARGIN = 0.1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# placed design and its figures
export PLACED_DEF = $(FLOW_BUILD)/$(DESIGN_NAME)_placed.def
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_reports.tcl
