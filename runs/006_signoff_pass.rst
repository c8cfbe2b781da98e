Run 006: whole sign-off run, SIGNOFF PASS
=========================================

``signoff run signoff/rp3mux.toml -j 10 --record`` on the layout of run 003 (commit 17497d7, RTL of e762572), with
the configuration of commit 0e1945b: the supplies fed at the 464 crossings of the block's TopMetal1 straps with the
chip's TopMetal2 straps (200 um apart), and the registers that synthesis joins listed under ``[[retimed]]``. Both
modes, slow, typical and fast corners, 27 minutes. The kit's extra DRC rules were left out as at a release of this
size; they passed on the same layout in a group run of their own (run 003).

The sign-off command passed every check that applies. The block is still not signed off as a whole, because four
targets that the command does not measure stand open in ``signoff/pending`` (global route overflow, the slack
correlation of the fitted layer RC, the stage margin table and Metal5 straps over the standard cells).

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - Run 005
     - Run 006
   * - rtl
     - fail, 748 registers differ
     - pass, 6 of 6, the listed units resting on 64 random runs
   * - ir
     - 0.12%, fed over all TopMetal1 shapes
     - 0.12% (1.47 mV), fed at 228 VDD and 236 VSS crossing points
   * - record
     - error, no ``runs/signoff.csv``
     - 19 figures written to ``runs/signoff.csv``
   * - verdict
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF PASS, 29 passed

Excerpt of the report (notes on the scan inputs shortened)::

   signoff 1.6d: rp3mux (block, ihp-sg13g2); logs in /var/cache/rp3mux-build/signoff/full2
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 16 s
           note: the design has 26815 of the 64000 cells planned
   PASS  structure    7 of 7 items passed, 50 s
           note: latches that are listed: 129
   PASS  placement    3 of 3 items passed, 58 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  antenna      1 of 1 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 220 s
           note: 9 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    8 of 8 items passed, 230 s
           note: dft_scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 233 s
           note: compared only with dft_scan_en = 0
           note: outputs not compared: dft_scan_out[0], dft_scan_out[1], dft_scan_out[2], dft_scan_out[3], dft_scan_out[4] and 3 more
   PASS  macros       11 of 11 items passed, 300 s
   PASS  parasitics   3 of 3 items passed, 324 s
   PASS  electrical   19 of 19 items passed, 326 s
   PASS  corners      12 of 12 items passed, 348 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        51 of 51 items passed, 351 s
   PASS  power        4 of 4 items passed, 904 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  exceptions   3 of 3 items passed, 909 s
   PASS  clocks       16 of 16 items passed, 912 s
   PASS  constrained  19 of 19 items passed, 919 s
           note: timed by set_max_delay alone, with no port budget: dn_rx_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 965 s
   PASS  routing      6 of 6 items passed, 965 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 1080 s
   PASS  mutants      2 of 2 items passed, 1185 s
           note: all: set aside by rule, without proof, and redrawn: 29. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 2 (all): rtl/cfg_ctrl.sv:90: u_cfg.cmd_resp_addr is never reset
           note: survivor 15 (all): rtl/sync_2ff.sv:13: u_dn_cdc.u_rd_ptr_sync.stage1 is never reset
           note: survivor 92 (control): rtl/fwd_buffer.sv:112: 'pre_valid[s] & ~stage_free' stuck at 0 in 'pre_load | (pre_valid[s] & ~stage_free)', in the logic of u_ul_buf.pre_valid
   PASS  rtl          6 of 6 items passed, 1188 s
           note: compared only with dft_scan_en = 0
           note: outputs not compared: dft_scan_out[0], dft_scan_out[1], dft_scan_out[2], dft_scan_out[3], dft_scan_out[4] and 3 more
   PASS  ir           2 of 2 items passed, 1314 s
           note: static, with ideal supplies: VDD at the 228 points of power.sources; VSS at the 236 points of power.sources
   PASS  drc          3 of 3 items passed, 1583 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 1599 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rp3mux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   exit 0

Figures of the run: power 49.5 mW on the workload at typical (macros 12.1 mW, clock 9.3 mW), worst flip-flop setup
slack +0.43 ns at slow, hold +0.045 ns at fast, clock latency 1.86 ns and skew 0.25 ns at slow, 42,145 placed cells,
26,815 logic cells at synthesis, wire length 3.66 m, 0 DRC markers.
