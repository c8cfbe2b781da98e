include = ["signoff/rp3mux_deep.limits.toml", "signoff/power_sources_deep.toml"]
design = "build/late_deep/src/design.json"
patience = 3

[files]
synth = "build/late_deep/synth/rp3mux_deep.v"
def = "build/flow_deep/orfs/results/ihp-sg13g2/rp3mux_deep/eco21/6_final.def"
gds = "build/flow_deep/orfs/results/ihp-sg13g2/rp3mux_deep/eco21/6_final.gds"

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

# release 2.0's routed layout with the late-read guard: the guard's cells are placed among the start cells, the
# late flip-flops and their scan multiplexers take spare cells, and REVISION bit 0 moves to its spare tie cell.
# base_layers can't hold, since the new cells and the fill around them change the layers below Metal1.
[frozen]
start = "build/flow_deep/orfs/results/ihp-sg13g2/rp3mux_deep/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_2_2_1_dff", "spare_4_1_0_dff", "u_cfg.dl_late*", "u_cfg.ul_late*"]
reason = "the two spare flip-flops that hold dl_late and ul_late take their registers' names and join ungated clk leaves as new sinks of the clock tree"

# Goals, derived from the stage's own figures (late_figures.txt and its DEF against the release's) before the
# first sign-off run. The stage places 720 new cells and 471 fill cells in the gaps they leave, takes out
# 832 fill cells under them, and gives the two spare flip-flops the names of their registers (2 removed under
# the old names, 2 added under the new): 1193 added and 834 removed in the DEF. Three more cells join or leave
# the netlist in place, as in the metal-only rounds: the spare tie cell of revision bit 0 and the two spare
# multiplexers join, and bit 0's own tie cell leaves. No start cell is moved or resized (the stage fails if one is).
# The stage routes 1013 nets again, and the router may move neighbours; the metal-only round of run 015
# rerouted two nets for each net that it routed again, which allows 2026.
[[goal]]
figure = "cells_added"
max = 1196

[[goal]]
figure = "cells_removed"
max = 835

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2026
