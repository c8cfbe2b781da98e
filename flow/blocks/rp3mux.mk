# rp3mux: release 1.1's edges and floorplan, kept by every later release
BLOCK_DESIGN = design.json
# build folders: build/flow, build/dft and so on
BLOCK_SUFFIX =

export BUFFER_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
export MAP_MACRO = RM_IHPSG13_1P_512x32_c2_bm_bist

# outline: die 2942.88 x 1243.62 um, the core of the limits' outline. Release 1.1's core (2920.32 x 1217.16 um)
# held the placed design of releases 1.1 to 1.6 within 3 points of 52%, and the mends of release 1.7 took it to
# 55.1%; this core, the largest whose die keeps to 3,660,000 um2, gives 54.9%
export OUTLINE_CORE = 2923.68 1220.94

# macro rows and strips, in um
export MACRO_NORTH_STRIP = 120
export MACRO_SOUTH_STRIP = 80
# the channel between ul_buf1 and ul_buf2 carried 184 to 186 vertical wires in the global routes of runs 013
# and 014, the 187 tracks that 80 um give on Metal2 and Metal4: 100 um give about 236
export MACRO_CHANNEL = 100
export MACRO_MAP_GAP = 100

# cells fill at most 40% of a 60 um strip along each map's side towards the band. At 30 um the gearbox
# of release 1.4 still sent one vertical wire too many past the downlink map's north-west corner at global
# route, and at 50% the transmitter of release 1.6, with its cut and tail stages, sent one horizontal wire
# too many there (1 gcell edge over by 1 track)
export MAP_SIDE_WIDTH = 60
export MAP_SIDE_DENSITY = 40

# pin edges kept free: uplink buffers and both maps
export PIN_EDGE_KEEPOUT_MACROS = RM_IHPSG13_1P_512x64_*:R0 RM_IHPSG13_1P_512x32_*:MX RM_IHPSG13_1P_512x32_*:R0

# clock latencies of placement timing, from the tree of run 011
export PLACE_CLOCK_LATENCY = clk 1.84 dn_rx_clk 0.90
export PLACE_MACRO_CLOCK_LATENCY = 1.03
export PLACE_FAST_CLOCK_LATENCY = clk 0.86 dn_rx_clk 0.42
export PLACE_FAST_MACRO_CLOCK_LATENCY = 0.50

# early memory clock: its root hangs on the net of the register tree's root buffer
export MACRO_CLOCK_TAP_DEPTH = 1
