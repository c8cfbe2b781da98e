# outline from the synthesized area: standard cells at their scan size plus macros
export OUTLINE_UTILIZATION = 0.52
export OUTLINE_ASPECT = 2.4
export OUTLINE_MARGIN = 9.6 11.34
# the core of release 1.1 (die 2939.52 x 1239.84 um), which later releases keep with its edges and floorplan
export OUTLINE_CORE = 2920.32 1217.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl

# flip-flops and their scan twins, swapped once the outline stands
export SCAN_SWAP = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_ENABLE_PORT = dft_scan_en
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl

export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# macro rows and strips, in um
export MACRO_NORTH_STRIP = 120
export MACRO_SOUTH_STRIP = 80
# the channel between ul_buf1 and ul_buf2 carried 184 to 186 vertical wires in the global routes of runs 013
# and 014, the 187 tracks that 80 um give on Metal2 and Metal4: 100 um give about 236
export MACRO_CHANNEL = 100
export MACRO_MAP_GAP = 100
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

# cells fill at most half of a 60 um strip along each map's side towards the band. At 30 um the gearbox
# of release 1.4, with the clock gates of its select and data words, still sent one vertical wire too many
# past the downlink map's north-west corner at global route (1 gcell edge over by 1 track)
export MAP_SIDE_WIDTH = 60
export MAP_SIDE_DENSITY = 50

# no cells for 10 um beyond the halo in front of the pin edges of the uplink buffers and the maps
export PIN_EDGE_KEEPOUT = 10
export PIN_EDGE_KEEPOUT_MACROS = RM_IHPSG13_1P_512x64_*:R0 RM_IHPSG13_1P_512x32_*:MX RM_IHPSG13_1P_512x32_*:R0
# a map's free strip reaches this far past each end of its halo, so that no cell stands diagonal to the
# map's corners
export MAP_CORNER_KEEPOUT = 30
