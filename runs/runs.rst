Runs
====

One line per run that reached a stage. WNS and TNS are setup at the slow corner with OCV and uncertainty; hold is
the worst hold slack at slow and fast; area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - c5c91a1
     - placement
     - +0.654
     - 0
     - -0.69 (before the tree)
     - not run
     - not run
     - 575,700 before scan swap
     - ``001_first_placement.rst``
   * - 002
     - 704716e to a1eee95
     - RTL testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``002_bench_against_rtl.rst``
   * - 003
     - 17497d7
     - GDS
     - +0.429
     - 0
     - +0.233 / +0.056
     - 4 edges
     - 0
     - 913,723
     - ``003_first_routed.rst``
   * - 005
     - 17497d7
     - sign-off, whole
     - +0.43 (flip-flops)
     - 0
     - +0.045 (fast)
     - 4 edges
     - 0
     - 914,087
     - ``005_first_signoff.rst``
   * - 006
     - 17497d7
     - sign-off, whole, SIGNOFF PASS
     - +0.43 (flip-flops)
     - 0
     - +0.045 (fast)
     - 4 to 6 edges
     - 0
     - 914,087
     - ``006_signoff_pass.rst``
   * - 007
     - 92673ee
     - stage margins against sign-off
     - +0.429 (reference)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - ``007_stage_margins.rst``
   * - 008
     - 80fbd21 to fc881ea
     - RTL comparison of the synthesized netlist, without ``[[retimed]]``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 648,744 at synthesis
     - ``008_retimed_registers.rst``
   * - 009
     - f3fd014 to 7febb33
     - global route and GDS, trial builds of the grid and floorplan
     - +0.817 (trial g, flow figures)
     - 0
     - +0.237 / +0.061 (trial g)
     - 0 edges (trials g, v4)
     - 0
     - 909,390 (trial g)
     - ``009_grid_and_overflow.rst``
   * - 010
     - 933236c to 3b67ca5
     - GDS (trial build), layer RC against sign-off's extraction
     - +0.558 (global route), +0.552 (sign-off's extraction)
     - 0
     - +0.288 / +0.065
     - 27 edges
     - 0
     - 905,257
     - ``010_layer_rc.rst``
   * - 011
     - 2063d18
     - GDS (trial build), stage margins against sign-off's slack
     - +0.777
     - 0
     - +0.087 fast (+0.082 sign-off)
     - 1 edge
     - 0
     - 932,796
     - ``011_stage_margins.rst``
   * - 012
     - 7ed8cfe to afff642
     - layer RC comparison with crowding on the routed blocks of run 010 (no new layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``012_rc_crowding.rst``
   * - 013
     - 4d43102
     - sign-off, whole, SIGNOFF PASS
     - +0.689 (flip-flops, recovery)
     - 0
     - +0.082 (fast)
     - 1 edge
     - 0
     - 933,090
     - ``013_final_signoff.rst``
   * - 014 (b1 to x1)
     - e8ed0a3 to b73cdc4
     - GDS, seven trial builds of the layer RC fit, the floorplan and the transition limit
     - +0.434 to +0.754 (global route, flow)
     - 0
     - see record
     - 1 to 3 edges; 0 in b3; 689 in v3
     - 0 (router)
     - 923,214 to 985,646
     - ``014_closure.rst``
   * - 014 (final)
     - 44bce15
     - sign-off, whole, SIGNOFF PASS
     - +0.427 (recovery), +0.924 (flip-flop setup)
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 946,850
     - ``014_closure.rst``
   * - 015 (ECO)
     - 81bbdef
     - ECO on release 1.1's routed database, sign-off, whole, SIGNOFF PASS
     - +0.413 (recovery), +0.793 (flip-flop setup)
     - 0
     - +0.048 (fast)
     - incremental; detailed routing clean
     - 0
     - 959,803
     - ``015_release_1_2.rst``
   * - 015 (metal)
     - 81bbdef
     - metal-only round on the ECO's layout, sign-off, whole
     - +0.413 (recovery), +0.793 (flip-flop setup)
     - 0
     - +0.048 (fast)
     - incremental; detailed routing clean
     - 0
     - 959,803
     - ``015_release_1_2.rst``
   * - 016
     - 82f5294
     - mutants of the patched RTL, ``REVISION`` faults, mutant 12 proved equivalent
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``016_survivor_12.rst``
   * - 017 (ECO)
     - 605f25b
     - minimal ECO on release 1.1's routed database, sign-off, whole, SIGNOFF PASS
     - +0.426 (recovery), +0.921 (flip-flop setup)
     - 0
     - +0.037 (fast)
     - incremental; detailed routing clean
     - 0
     - 955,104
     - ``017_release_1_3.rst``
   * - 017 (metal)
     - 605f25b
     - metal-only round on release 1.3's layout, sign-off, whole
     - +0.423 (recovery)
     - 0
     - +0.037 (fast)
     - incremental; detailed routing clean
     - 0
     - 955,104
     - ``017_release_1_3.rst``
   * - 018
     - f416c6c
     - route (release 1.1's layout rebuilt), sign-off power, ir and clocks only
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - as run 014
     - ``018_power_analysis.rst``
   * - 019a
     - 557c4f6
     - route, sign-off power only
     - +0.565 (route figures)
     - 0
     - +0.084 (fast, route figures)
     - not read
     - 0 router violations
     - not read
     - ``019_release_1_4.rst``
   * - 019b
     - 021bb19 (gates on seldom-loading registers)
     - route, sign-off power only
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - ``019_release_1_4.rst``
   * - 019c
     - 021bb19
     - route, sign-off power only
     - +0.994 (route figures)
     - 0
     - +0.077 (fast, route figures)
     - 1 edge
     - 0 router violations
     - 935,258
     - ``019_release_1_4.rst``
   * - 019d
     - 5e29597
     - route, sign-off, whole (record failed on old figures)
     - +0.664 (route figures)
     - 0
     - +0.068 (fast, sign-off)
     - 1 edge
     - 0
     - 948,810
     - ``019_release_1_4.rst``
   * - 019e
     - f28036a
     - route, sign-off, whole, SIGNOFF PASS (``--record``); rc-check failed
     - +0.762 (route figures)
     - 0
     - +0.084 (fast, sign-off)
     - 0
     - 0
     - 943,280
     - ``019_release_1_4.rst``
   * - 019f
     - f28036a with a new layer RC fit
     - route, rc-check passed
     - +0.741 (route figures)
     - 0
     - +0.089 (fast, route figures)
     - 1 edge
     - 0 router violations
     - 957,169
     - ``019_release_1_4.rst``
   * - 019 (release 1.4)
     - 955f62e
     - route, sign-off, whole, SIGNOFF PASS (``--record`` and ``--release``)
     - +0.570 (recovery), +1.053 (flip-flop setup)
     - 0
     - +0.078 (fast)
     - 0
     - 0
     - 944,399
     - ``019_release_1_4.rst``
   * - 019 (metal)
     - c1ce662
     - metal-only round on release 1.4's layout, sign-off, whole, SIGNOFF PASS
     - +0.570 (recovery)
     - 0
     - +0.078 (fast)
     - incremental; detailed routing clean
     - 0
     - 944,399
     - ``019_release_1_4.rst``
   * - 020 (rp3mux_deep, tree)
     - bc217b7
     - clock tree, before routing
     - +0.319 (recovery), +0.581 (read capture)
     - 0
     - +0.013 (fast)
     - not run
     - not run
     - 938,143
     - ``020_deep_first_pass.rst``
   * - 020 (rp3mux_deep)
     - 88e480d
     - route, sign-off, whole: SIGNOFF FAIL on ``record`` alone (no row yet), then SIGNOFF PASS with ``--record``
     - +0.346 (recovery), +0.570 (read capture)
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 955,276
     - ``020_deep_first_pass.rst``
   * - 020 (rp3mux)
     - 95509a6
     - route from the shared source, DEF identical to run 019's, sign-off, whole, SIGNOFF PASS; metal-only round
       SIGNOFF PASS
     - +0.570 (recovery), +1.053 (flip-flop setup)
     - 0
     - +0.078 (fast)
     - 0
     - 0
     - 944,399
     - ``020_deep_first_pass.rst``
   * - 021 (rp3mux_deep)
     - 3a31d35
     - release 2.0: run 020's layout, sign-off with the die goal and the failing-memory bench, SIGNOFF PASS, with
       ``--record`` and with ``--release``
     - +0.346 (recovery), +0.570 (read capture)
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 955,276
     - ``021_release_2_0.rst``
   * - 021 (rp3mux)
     - 3a31d35
     - release 1.4's layout, ``--release`` with the failing-memory bench, SIGNOFF PASS
     - +0.570 (recovery), +1.053 (flip-flop setup)
     - 0
     - +0.078 (fast)
     - 0
     - 0
     - 944,399
     - ``021_release_2_0.rst``
   * - 022 (rp3mux_deep, metal)
     - 3223c4c
     - metal-only round on release 2.0's layout, sign-off, whole, SIGNOFF PASS (``--record``)
     - +0.346 (recovery)
     - 0
     - +0.048 (fast)
     - incremental; detailed routing clean
     - 0
     - 955,276
     - ``022_uplink_bound_and_deep_metal.rst``
   * - 022 (both, new machine)
     - 9b2b1c6
     - ``make signoff`` from an empty build folder: both DEFs as released, three SIGNOFF PASS
     - as runs 019 and 020
     - 0
     - as runs 019 and 020
     - 0
     - 0
     - 944,399 and 955,276
     - ``022_uplink_bound_and_deep_metal.rst``
   * - 023 (rp3mux_eco15)
     - b622504
     - ECO on release 1.4's routed database: SIGNOFF PASS with ``--record`` and ``--release``
     - +0.572 (new paths, sign-off extraction)
     - 0
     - +0.078 (fast)
     - incremental; detailed routing clean
     - 0
     - 951,306
     - ``023_late_read_guard.rst``
   * - 023 (rp3mux_deep_eco21)
     - b622504
     - ECO on release 2.0's routed database: SIGNOFF PASS with ``--record`` and ``--release``
     - +0.109 (new paths, sign-off extraction)
     - 0
     - +0.047 (fast)
     - incremental; detailed routing clean
     - 0
     - 962,927
     - ``023_late_read_guard.rst``
   * - 024 (rp3mux, release 1.6)
     - 590ac43
     - new layout from the mended RTL: SIGNOFF PASS with ``--record``; rc-check and stage-margins open
     - +1.010 (flip-flops, extraction of ``make rc-check``)
     - 0
     - +0.085 (fast)
     - 1 gcell edge
     - 0
     - 964,622
     - ``024_fault_mends.rst``
   * - 024 (rp3mux_deep, release 2.2)
     - 590ac43
     - new layout from the mended RTL: SIGNOFF PASS with ``--record``; rc-check open
     - +0.579 (flip-flops, extraction of ``make rc-check``)
     - 0
     - +0.073 (fast)
     - 3 gcell edges
     - 0
     - 988,004
     - ``024_fault_mends.rst``
   * - 025 trials A to E (both blocks, scratch builds)
     - c682e27 with the settings of each trial
     - routed; judged by ``make rc-check``, overflow and, for A and E, stage margins (see the record)
     - route figures +0.78 to +0.92 (rp3mux), +0.54 to +0.62 (rp3mux_deep; B -0.21 with the scan enable free)
     - 0 (B on rp3mux_deep: -42.1 with the scan enable free)
     - +0.019 to +0.084 (fast, route figures)
     - 0 to 3 gcell edges
     - 0
     - 955,913 to 987,476
     - ``025_global_route_estimate.rst``
   * - 025 (rp3mux, release 1.6)
     - f11c206
     - new layout with the global routes' forecast estimate, long nets on Metal4 and Metal5, margins 1.1 / 0.85 ns:
       SIGNOFF PASS with ``--record``; rc-check open
     - +1.126 (flip-flops, extraction of ``make rc-check``)
     - 0
     - +0.080 (fast)
     - 1 gcell edge
     - 0
     - 957,553
     - ``025_global_route_estimate.rst``
   * - 025 (rp3mux_deep, release 2.2)
     - f11c206
     - the same: SIGNOFF PASS with ``--record``; every own check passes
     - +0.419 (flip-flops, extraction of ``make rc-check``)
     - 0
     - +0.035 (fast)
     - 1 gcell edge
     - 0
     - 977,512
     - ``025_global_route_estimate.rst``
   * - 026 first layouts (both blocks, release 1.1's core in rp3mux)
     - an earlier form of bccfabf's fault mend (entries compared where the final form keeps two flags)
     - routed; rp3mux's placed design at 55.1%, beyond the floorplan check
     - +0.847 (rp3mux), +0.410 (rp3mux_deep), route figures
     - 0
     - +0.083, +0.076 (fast, route figures)
     - 1 and 0 gcell edges
     - 0
     - 958,609 and 965,281
     - ``026_link_stop_and_replay_cut.rst``
   * - 026 trials (rp3mux, scratch builds, placement only)
     - bccfabf with the settings of each trial
     - placed; judged by the placed utilization (55.1 to 55.6%)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - ``026_link_stop_and_replay_cut.rst``
   * - 026 (rp3mux, release 1.7)
     - 54a8442
     - new layout of the mended RTL in the limits' core: SIGNOFF PASS with ``--record``; rc-check open
     - +1.018 (flip-flops, extraction of ``make rc-check``)
     - 0
     - +0.005 (fast)
     - 3 gcell edges
     - 0
     - 960,716
     - ``026_link_stop_and_replay_cut.rst``
   * - 026 (rp3mux_deep, release 2.3)
     - 54a8442
     - new layout of the mended RTL: SIGNOFF PASS with ``--record``; stage margins open (1 miss)
     - +0.432 (flip-flops, extraction of ``make rc-check``)
     - 0
     - +0.068 (fast)
     - 8 gcell edges
     - 0
     - 967,939
     - ``026_link_stop_and_replay_cut.rst``
   * - 027 first recording runs (both blocks)
     - 7d5edda's layouts with cefec4e's bench (the new test chained onto run ``workload``)
     - SIGNOFF PASS with ``--record`` on both; replaced, since the chained test diluted the power workload (rp3mux 27.93 mW)
     - as 027 below
     - 0
     - as 027 below
     - as 027 below
     - 0
     - as 027 below
     - ``027_staged_slice1_read.rst``
   * - 027 (rp3mux, release 1.8)
     - 7d5edda (layout), facd16c (bench)
     - new layout of the mended RTL: SIGNOFF PASS with ``--record``; rc-check open
     - +0.975 (flip-flops, sign-off's timing)
     - 0
     - +0.049 (fast)
     - 1 gcell edge
     - 0
     - 956,265
     - ``027_staged_slice1_read.rst``
   * - 027 (rp3mux_deep, release 2.4)
     - 7d5edda (layout), facd16c (bench)
     - new layout of the mended RTL with a tree margin of 0.9 ns: SIGNOFF PASS with ``--record``; own checks pass
     - +0.473 (flip-flops, sign-off's timing)
     - 0
     - +0.043 (fast)
     - 12 gcell edges
     - 0
     - 974,687
     - ``027_staged_slice1_read.rst``
