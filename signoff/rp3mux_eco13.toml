include = ["signoff/rp3mux.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/rp3mux.v"
def = "build/flow/orfs/results/ihp-sg13g2/rp3mux/eco13/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/rp3mux/eco13/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rp3mux_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rp3mux_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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


# release 1.1's routed layout stays as it was, but for the ECO's own cells. The spare flip-flops are new
# registers, held outside the clock tree with their clocks tied low.
[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/rp3mux/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_dff"]
reason = "spare flip-flops of the ECO, added unclocked for later metal-only fixes"

# bounds of the ECO, from the patch in flow/eco_revision.tcl and the spare groups of flow/eco_spares.tcl:
# 127 patch cells (16 revision tie cells, 23 register taps, 15 decode and select gates, 32 term gates and 41 gates
# on the inputs of the data inputs' o21ai cells), 588 spare cells (52 groups of 8 logic cells and 3 tie cells, and
# 16 revision spare ties), and one repair cell for each of the 191 nets that the patch drives or takes from a pin
[[goal]]
figure = "cells_added"
max = 906

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# nets routed again by the stage: the patch's 191, 156 of the spare groups' ties and up to 191 of repair, 538 in
# all. Detailed routing also moves neighbouring wires: run 015 counted 1.48 rerouted nets for each net that its ECO
# routed again and 2 in its metal-only round, and the larger ratio is taken.
[[goal]]
figure = "nets_rerouted"
max = 1076
