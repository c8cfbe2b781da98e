Run 013: final layout and whole sign-off, SIGNOFF PASS
======================================================

A clean clone of commit 4d43102 (RTL of fc881ea, the flow with the Metal5 straps over the rows, the floorplan of
run 009, the fitted layer RC of run 010 and the stage repairs of run 011) was built with ``make route THREADS=8``
into an empty build folder, from synthesis to the merged GDS in about 12 minutes. ``make power-sources`` wrote the
supply feed points of this layout, which are committed in 4d43102. ``signoff run signoff/rp3mux.toml --out
build/signoff/full --record`` then ran every check on it in 33 minutes and wrote ``runs/signoff.csv``. A first
``make signoff`` on the same clone was stopped after its check groups up to ``routing`` had passed, because the new
layout moves the recorded figures by more than the 2% that the ``record`` check allows. The own checks ran after
it with ``make -k``, and ``make drc-extra`` ran the kit's extra DRC rules in a group run of its own.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - TNS
     - Worst hold slow / fast (ns)
     - Overflow
     - DRC
     - Utilization
     - Cells
   * - synthesis
     -
     -
     -
     -
     -
     -
     - 28,248 (26,446 without buffers)
   * - clock tree
     - +0.695
     - 0
     - +0.302 / +0.088
     -
     -
     - 56.0%
     - 40,591
   * - global route
     - +0.565
     - 0
     - +0.327 / +0.100
     - 1 gcell edge, 1 track
     -
     - 56.1%
     - 40,935
   * - detailed route, flow's extraction
     - +0.777
     - 0
     - +0.284 / +0.087
     -
     - 0 router, 0 antenna
     - 56.1%
     - 40,935

The stage figures are the flow's own, with the fitted layer RC. Cells exclude macros and fill. The global route
left one edge over its capacity (12 tracks, 13 used) at x 2304.0 to 2311.2 um, y 576.0 to 583.2 um, where the
downlink map's north-west corner covers part of the gcell; detailed routing is clean. The trial builds g and v4 of
run 009 had none.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (layout of run 003)
     - Run 013
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``[[retimed]]`` units
     - 8
     - none (run 008)
   * - worst flip-flop setup or recovery, slow
     - +0.43 ns
     - +0.689 ns (recovery of ``u_dn_cdc.u_wr_rst``)
   * - hold, fast
     - +0.045 ns
     - +0.082 ns
   * - shift mode setup, slow
     - +14.39 ns
     - +14.09 ns
   * - clock skew, port registers to mean arrival
     - 0.25, 0.13 ns
     - 0.177, 0.106 ns
   * - power on the workload
     - 49.5 mW
     - 51.3 mW
   * - static IR drop, worst rail
     - 0.12% (1.47 mV)
     - 0.108% (1.29 mV)
   * - die
     - 2942.88 x 1243.62 um
     - 2939.52 x 1239.84 um (3,644,534 um2, limit 3,660,000)
   * - placed cells, cell area
     - 42,145, 914,087 um2
     - 40,989, 933,090 um2
   * - DRC, LVS
     - 0, 11 of 11
     - 0, 11 of 11

Excerpt of the report (the notes on the scan inputs shortened)::

   signoff 1.6d: rp3mux (block, ihp-sg13g2); logs in /var/cache/rp3mux-build/rel/signoff/full
   PASS  size         2 of 2 items passed, 16 s
           note: the design has 26436 of the 64000 cells planned
   PASS  slack        51 of 51 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 540 s
           note: survivor 2 (all): rtl/cfg_ctrl.sv:90: u_cfg.cmd_resp_addr is never reset
           note: survivor 15 (all): rtl/sync_2ff.sv:13: u_dn_cdc.u_rd_ptr_sync.stage1 is never reset
           note: survivor 92 (control): rtl/fwd_buffer.sv:112: 'pre_valid[s] & ~stage_free' stuck at 0 ...
   PASS  gatesim      24 of 24 items passed, 990 s
   PASS  rtl          6 of 6 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1596 s
           note: static, with ideal supplies: VDD at the 228 points of power.sources; VSS at the 234 points
   PASS  lvs          11 of 11 items passed, 1968 s
   PASS  drc          3 of 3 items passed, 1984 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rp3mux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - ``make layout-check``
     - pass, 0 items failed; 9 hard blockages, 0 cells in them; chains of 1,268 to 1,269 and 669
     - fails on a mirrored macro
   * - ``make cell-check``
     - pass, 40,943 instances of 57 cells, 0 barred
     - fails on an added sg13g2_lgcp_1
   * - ``make equiv-place``
     - equivalent, exit 0 after 16 s
     - not equivalent with one gate changed
   * - ``make scan-sim``
     - 8 chains, 10,952 bits, 0 wrong
     - chains 2 and 5 wrong when swapped
   * - ``make xsim``
     - 0 unknown control samples after reset
     - ``bist_done`` unknown with a reset removed
   * - ``make throughput-sizes``
     - 3.8095 cycles per message, none lost, at 16 and 48 entries
     - fails at 3.9
   * - ``make handoff`` read-backs
     - 14 pass (LEF, SPEF, three models, six SDCs), models within 3.3 ps of flat timing
     - each fails on its bad input
   * - ``make stage-margins``
     - pass: 1.0, 0.7 and 0.7 ns, 0 misses, least margins 0.65, 0.61 and 0.43 ns
     - fails with a clock tree margin of -1 ns
   * - ``make rc-check``
     - **fail**: capacitance +0.2%, 9 of the 200 worst ends beyond 0.2 ns (worst -0.233 ns at
       ``u_dl_sched.boundary_seq[34]``)
     - fails at +25.2% capacitance

``make rc-fit`` on this layout fits nearly the same values (Metal5 capacitance x1.746 against x1.734) and leaves 9 ends beyond 0.2 ns as well
(worst -0.243 ns at ``u_up_rx.hdr[8]``); the platform's ``setRC.tcl`` keeps every one of the 200 ends within 0.2 ns
(worst +0.122 ns) but misses the capacitance by -11.4%. The refit is not committed, since the layout was built
with the committed values. The correlation stays open after the three attempts of runs 004, 010 and 012.

The kit's extra DRC rules ran on the same GDS in ``make drc-extra`` (sign-off's drc check with ``extra_rules`` set,
109 minutes, the longest deck on one core for 97 of them)::

   signoff 1.6d: rp3mux_extra_drc (block, ihp-sg13g2); logs in /var/cache/rp3mux-build/rel/signoff/drc_extra
   PASS  drc          3 of 3 items passed, 6542 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

Not run on this layout: ``signoff run --release``, since two targets stay open, and the density rules.
