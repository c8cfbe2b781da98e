# clock trees: leaves of eight at most, the fanout limit of the kit's Liberty, which binds clocks too
export CTS_CLUSTER_SIZE = 8

# the tree builder's arguments, with the layout tool's own options; behind each clock gate a tree of its own
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -buf_list {$(CTS_BUF_LIST)} $(LAYOUT_CTS_OPTIONS)

# timing repair waits for the port budgets, which follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# memories are clocked early: their clock pins get a tree of their own, whose root buffer hangs on the
# register tree's net at the block's MACRO_CLOCK_TAP_DEPTH (1: the net of the root buffer)
export MACRO_CLOCK_PINS = A_CLK A_BIST_CLK
export MACRO_CLOCK_BUFFER = sg13g2_buf_8

# repair at both corners; the memories' data and address inputs need the hold margin, and their clock
# pins take 0.15 ns of hold uncertainty during repair, 0.1 ns over the clock's
export HOLD_SLACK_MARGIN = 0.1
export MACRO_HOLD_UNCERTAINTY = 0.15

# setup repair after the tree and at global route keeps to the failing paths: downsizing, removing
# buffers, swapping pins and rebuilding logic on paths that met took up to 2.9 ns from ends that
# placement had timed
export SKIP_BUFFER_REMOVAL = 1
export SKIP_PIN_SWAP = 1

# setup margin of the repairs after the tree and at global route. At 0.7 ns, two ends of release 1.6 that met
# it after the tree lost 0.93 ns by sign-off (run 024), more than the margin plus 0.1 ns. A block's settings may
# set their own.
export TREE_SETUP_MARGIN ?= 0.85

# clock tree design and its figures
export CTS_DEF = $(FLOW_BUILD)/$(DESIGN_NAME)_cts.def
export HOLD_FIX_CELLS = $(shell cat $(CELL_LISTS)/hold_fix.txt)
export CLOCK_ARRIVAL_TCL = /opt/signoff/sdc.tcl
