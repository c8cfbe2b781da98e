{
  "top": "rp3mux",
  "files": [
    "rtl/rp3mux_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/frame_flywheel.sv",
    "rtl/link_rx.sv",
    "rtl/rx_cdc_fifo.sv",
    "rtl/msg_fifo.sv",
    "rtl/addr_extract.sv",
    "rtl/cfg_ctrl.sv",
    "rtl/local_in.sv",
    "rtl/local_out.sv",
    "rtl/mbist.sv",
    "rtl/sram_buffer.sv",
    "rtl/sram_512x32.sv",
    "rtl/read_guard.sv",
    "rtl/fwd_buffer.sv",
    "rtl/slot_map.sv",
    "rtl/slot_sched.sv",
    "rtl/link_tx.sv",
    "rtl/rp3mux.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "dn_rx_clk", "period_ns": 8.138, "target_ns": 8.138}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dn_rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rp3mux_tb",
    "files": ["tb/mem_fault.sv", "model/rp3mux_model.sv", "tb/rp3mux_tb_pkg.sv", "tb/rp3mux_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2 +long",
      "+test=latency_slow +seed=3 +long",
      "+test=mixed_up_fast +seed=4 +long +then=stall_read +then_seed=19",
      "+test=mixed_dn_fast +seed=5 +long",
      "+test=config +seed=6",
      "+test=local +seed=7 +then=local_cut,response_cut,group_start,replay_cut,replay_cut_slow +then_seed=14,15,16,17,18",
      "+test=core_reset +seed=8 +then=downstream_reset,downstream_reset_write,reset_read_ahead +then_seed=9,14,15",
      "+test=kflip +seed=10 +then=lane_move,early_read +then_seed=14,14",
      "+test=bist +seed=11",
      "+test=downstream_stop +seed=12 +then=link_stop_read +then_seed=17",
      "+test=late_read +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rp3mux_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rp3mux_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
