include = ["signoff/rp3mux_deep.limits.toml", "signoff/power_sources_deep.toml"]
design = "designs/rp3mux_deep.json"
patience = 3

[files]
synth = "build/flow_deep/synth/rp3mux_deep.v"
def = "build/flow_deep/orfs/results/ihp-sg13g2/rp3mux_deep/base/6_final.def"
gds = "build/flow_deep/orfs/results/ihp-sg13g2/rp3mux_deep/base/6_final.gds"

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
reason = "asynchronous resets, rst_n released through reset_sync and dn_rx_rst_n taken in through sync_2ff in each domain"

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
reason = "FIFO words, read in clk only where the synchronized write pointer shows them written. dn_rx_rst_n clears the write side only at a dn_rx_clk edge, through sync_2ff u_wr_rst, so no gate enable moves while its latch is open and no word still to be read is rewritten"

[decks]
extra_rules = false

# self-test faults, each caught by the bist run on a faulty memory
[[fault]]
patch = "tests/faults/map_compare_early.patch"
fails = "bench:run/test=bist,seed=11"

[[fault]]
patch = "tests/faults/buffer_compare_low_half.patch"
fails = "bench:run/test=bist,seed=11"
