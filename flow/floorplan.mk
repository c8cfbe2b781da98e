# outline from the synthesized area: standard cells at their scan size plus macros
export OUTLINE_UTILIZATION = 0.52
export OUTLINE_ASPECT = 2.4
export OUTLINE_MARGIN = 9.6 11.34
# a block's settings may fix the core (OUTLINE_CORE), which then stands whatever the synthesized area
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl

# flip-flops and their scan twins, swapped once the outline stands
export SCAN_SWAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_ENABLE_PORT = dft_scan_en
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl

export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# macro rows: strips, channels and the maps' gap come with the block's settings
export MACRO_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/keepouts.tcl

export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl

# Metal5 straps over the rows, a VDD and VSS pair every 16 rows: about 8% of the Metal5 tracks, against
# 10 to 41% that the central band's east-west wiring takes (doc/plan.rst, power grid)
export ROW_HEIGHT = 3.78
export CORE_STRAP_WIDTH = 1.6
export CORE_STRAP_PITCH = 60.48

# no cells for 10 um beyond the halo in front of the pin edges of the uplink buffers and the maps
# (PIN_EDGE_KEEPOUT_MACROS, master pattern and orientation, in the block's settings)
export PIN_EDGE_KEEPOUT = 10
# a map's free strip reaches this far past each end of its halo, so that no cell stands diagonal to the
# map's corners
export MAP_CORNER_KEEPOUT = 30
