# global route: layer adjustments and tracks come from the floorplan's scripts; antennas are repaired on
# the global routes and again after detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# Nets whose pins span more than this (um, x plus y) are routed on the upper layers. Detailed routing moved
# such nets (250 to 320 um) from the global routes' Metal3 to Metal5, which set their capacitance apart from
# the estimate by up to 50%.
export LONG_NET_LENGTH = 200
export LONG_NET_LAYERS = Metal4-Metal5

# fill: plain fill cells, since the kit's decap cells break Metal1 spacing (M1.b)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final layout: the memories' layout from the kit, and the figures after extraction
export ADDITIONAL_GDS = $(foreach sram,$(KIT_SRAMS),$(KIT_SRAM_DIR)/gds/$(sram).gds)
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_reports.tcl
