# rp3mux_deep: rp3mux's floorplan with 1,024-entry buffers in taller rows
BLOCK_DESIGN = designs/rp3mux_deep.json
# build folders: build/flow_deep, build/dft_deep and so on
BLOCK_SUFFIX = _deep

export BUFFER_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
export MAP_MACRO = RM_IHPSG13_1P_512x32_c2_bm_bist

# outline of the first synthesis (28,488 cells: 791,619 um2 with flip-flops at their scan size, and
# 1,743,117 um2 of macros) at 52% and 2.4:1, frozen with the RTL; die 3439.68 x 1451.52 um
export OUTLINE_CORE = 3420.48 1428.84

# macro rows and strips, in um
export MACRO_NORTH_STRIP = 120
export MACRO_SOUTH_STRIP = 80
# rp3mux's busiest channel carried 186 vertical wires, 80% of the 236 tracks of 100 um. The same nets cross
# here along rows 336 um tall, and 120 um (about 285 tracks) keep them near two thirds.
export MACRO_CHANNEL = 120
export MACRO_MAP_GAP = 100

# the map side strips as rp3mux's: at 50% the transmitter of release 2.2 sent one wire too many past the downlink
# map's north-west corner (3 gcell edges over by 1 track)
export MAP_SIDE_WIDTH = 60
export MAP_SIDE_DENSITY = 40

# setup margin of the repairs after the tree and at global route: at the flow's 0.85 ns, the memory pin
# u_dl_map.u_ram.u_mem/A_BIST_ADDR[5] met it after the tree and lost 0.979 ns by sign-off (run 026); 0.88 ns was
# the least margin without such a miss there
export TREE_SETUP_MARGIN = 0.9

# pin edges kept free: uplink buffers and both maps
export PIN_EDGE_KEEPOUT_MACROS = RM_IHPSG13_1P_1024x64_*:R0 RM_IHPSG13_1P_512x32_*:MX RM_IHPSG13_1P_512x32_*:R0

# clock latencies of placement timing: the mean arrival of each clock's registers and of the memories at
# slow and fast after the first tree (clk 1.963 / 0.907, memories 1.061 to 1.074 / 0.486 to 0.506 ns)
export PLACE_CLOCK_LATENCY = clk 1.96 dn_rx_clk 0.95
export PLACE_MACRO_CLOCK_LATENCY = 1.07
export PLACE_FAST_CLOCK_LATENCY = clk 0.91 dn_rx_clk 0.44
export PLACE_FAST_MACRO_CLOCK_LATENCY = 0.50

# early memory clock: its root hangs on the clock port's net, beside the register tree's root buffer, and the
# tree stage warns when a memory's offset at slow leaves the target (ns) by more than the tolerance. Hung on that
# root buffer's net, as in rp3mux, the memories came 0.02 ns later: the trunk from the west edge then ends near
# the rows' centre, where a memory tree 0.6 ns deep starts, against 0.83 ns from the port's net.
export MACRO_CLOCK_TAP_DEPTH = 0
export MACRO_CLOCK_OFFSET = 1.0 0.15
