# rp3mux_deep: the specification's limits, at the slow corner (1.08 V, 125 C) with OCV, hold also at fast
kind = "block"
kit = "ihp-sg13g2"

# planned size about 29,000 cells (rp3mux's 28,450 with the deeper buffers' indexes); ceiling at twice that
cells = 58000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock and downstream receive clock, 122.88 MHz
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# link PCS ports, west and east
[[timing.port]]
name = ["up_*", "dn_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# local ports to the far front end, north
[[timing.port]]
name = ["loc_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# test, BIST, frame strobes and strap, south
[[timing.port]]
name = ["dft_*", "bist_*", "frm_*", "cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# each direction sustains 6.144 Gbps: one message per 3.81 cycles, none lost
[[goal]]
figure = "bench_dl_cycles_per_msg"
max = 3.81

[[goal]]
figure = "bench_ul_cycles_per_msg"
max = 3.81

[[goal]]
figure = "bench_dl_lost_msgs"
max = 0

[[goal]]
figure = "bench_ul_lost_msgs"
max = 0

# downlink forwarding latency: constant, at most 16 core cycles with the slot free
[[goal]]
figure = "bench_max_dl_latency_cycles"
max = 16

[[goal]]
figure = "bench_max_dl_latency_spread_cycles"
max = 0

# outline: 2.4:1 along the data flow at 52% utilization of the frozen RTL's cells (flip-flops at
# their scan size) and the eight macros; core 3420.48 x 1428.84 um inside the platform's core margin,
# die 3439.68 x 1451.52 um
[[goal]]
figure = "die_area_um2"
max = 5000000
