FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# the block's own settings: design description, build folder, macros, outline and floorplan
BLOCK ?= rp3mux
include $(FLOW_DIR)/blocks/$(BLOCK).mk
DESIGN_TOP ?= $(BLOCK)

export DESIGN_NAME = $(DESIGN_TOP)
export DESIGN_NICKNAME = $(DESIGN_TOP)
export PLATFORM = ihp-sg13g2

FLOW_BUILD ?= $(PROJECT_DIR)/build/flow$(BLOCK_SUFFIX)
export WORK_HOME = $(FLOW_BUILD)/orfs

# netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
export SDC_FILE = $(PROJECT_DIR)/constraints/rp3mux_flow.sdc

# memories and corners: setup at slow, hold also at fast
include $(FLOW_DIR)/kit.mk
export ADDITIONAL_LEFS = $(KIT_SRAM_LEFS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_FAST_LIBS)
export LIB_FILES = $(KIT_SLOW_LIBS)

# cell lists made from the kit at build time; delay cells wait for hold repair
CELL_LISTS = $(FLOW_BUILD)/cells
export DONT_USE_CELLS = $(shell cat $(CELL_LISTS)/excluded.txt $(CELL_LISTS)/hold_fix.txt)
export CTS_BUF_LIST = $(shell cat $(CELL_LISTS)/clock_tree.txt)

# signal layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# wire RC of every estimate, fitted to extraction of the routed block (make rc-fit); from global route on, the
# forecast from the kit's extraction rules at sign-off's slow scale (ESTIMATE_RULES, written by flow/flow.mk)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export GLOBAL_ROUTE_HOOK = $(PROJECT_DIR)/tools/global_route.tcl
export ESTIMATE_RULES

# stage settings
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
