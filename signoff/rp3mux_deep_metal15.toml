include = ["signoff/rp3mux_deep.limits.toml", "signoff/power_sources_deep.toml"]
design = "build/metal_deep/src/design.json"
patience = 3

[files]
synth = "build/metal_deep/synth/rp3mux_deep.v"
def = "build/flow_deep/orfs/results/ihp-sg13g2/rp3mux_deep/metal15/6_final.def"
gds = "build/flow_deep/orfs/results/ihp-sg13g2/rp3mux_deep/metal15/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rp3mux_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rp3mux_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# clock gates
[[allow]]
what = "latch"
names = ["*u_latch*"]
reason = "each clock_gate holds its enable in a sg13g2_dllrq_1 latch that is open while the clock is low"

# scan
[[inserted]]
hold = { dft_scan_en = 0 }
ports = ["dft_scan_in*", "dft_scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into eight chains after global placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "dn_rx_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "dn_rx_rst_n"]
modes = ["shift"]
reason = "dft_test_mode bypasses the reset synchronizers so that the resets are controllable in test"

[[crossing]]
scheme = "synchroniser"
from = ["u_dn_cdc.wr_gray", "u_dn_cdc.rd_gray"]
reason = "Gray pointers of the receive FIFO, each through sync_2ff into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_dn_cdc.gen_entry*"]
reason = "FIFO words, read in clk only where the synchronized write pointer shows them written"

[decks]
extra_rules = false

# release 2.0's layout, changed in metal alone: 16'h0104 to 16'h0105 sets bit 0, whose loads move from its own
# sg13g2_tielo to the spare sg13g2_tiehi beside it
[frozen]
start = "build/flow_deep/orfs/results/ihp-sg13g2/rp3mux_deep/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# bounds of one changed bit, as in rp3mux's round: one cell added and one removed, none resized or moved, and two
# nets rerouted for the one routed again
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
