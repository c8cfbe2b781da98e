Run 014: the worst paths in the layer RC fit, free map corners and 100 um channels
==================================================================================

Run 013 left two targets open: 9 of the 200 worst setup ends more than 0.2 ns from their extracted slack
(``make rc-check``: the global-route estimate of ``5_1_grt.odb`` against the reference, which is OpenRCX with the
nominal rules on the routed DEF, as sign-off extracts, with all capacitance scaled by 1.12 as sign-off does at the
slow corner), and one gcell edge one track over its capacity at ``dl_map``'s north-west corner. This run
finds the cause of the first in the routed layout of run 013, changes the layer RC fit for it, and then builds
eight layouts (b1 to b4, v2, v3, x1 and x2) from the RTL of fc881ea, each in a worktree of its own with ``make
route`` into an empty build folder. x2 met every target that the flow and the own checks measure; its flow, at
commit 44bce15, was built again in a clean clone for the final layout and the whole sign-off, recorded at the
end.

Slack differences on the layout of run 013
------------------------------------------

The analyses below were run by hand in the layout tool on the databases of run 013 (``5_1_grt.odb`` with the
committed ``flow/layer_rc.tcl``, and ``6_final.odb`` with sign-off's slow extraction), with scripts that are not
part of the project. Each of the 9 ends loses on both sides of the path. At the worst end,
``u_dl_sched.boundary_seq[34]``, the estimate puts the launching clock 0.153 ns later than extraction, the data
path 0.170 ns slower and the capturing clock 0.085 ns later:

.. list-table:: Estimate less extraction at the worst ends of run 013, in ns
   :header-rows: 1

   * - End
     - Slack
     - Launch clock
     - Data path
     - Capture clock
   * - ``u_dl_sched.boundary_seq[34]``
     - -0.233
     - +0.153
     - +0.170
     - +0.085
   * - ``u_up_rx.hdr[8]``
     - -0.232
     - +0.153
     - +0.190
     - +0.135
   * - ``u_dn_rx.seq_next[38]``
     - -0.219
     - +0.114
     - +0.232
     - +0.115

The nets of these paths are not an average sample. Over all 41,712 nets the committed values estimate 629.0 pF
against 628.0 pF extracted; over the 465 data nets of the 200 worst paths they estimate 5.98 pF against 5.29 pF,
and over the 149 nets of the 9 failing paths 3.07 pF against 2.53 pF. The clock nets are over too: 14.2 against
11.9 pF on the 174 nets of the trunk, 27.9 against 24.2 pF on the 1,212 leaf nets. Taking the routed lengths of
each net from the DEF shows that this is not only a matter of layers. Fitted by least squares on the routed
lengths, the nets off the worst paths take 0.136, 0.184, 0.148 and 0.167 fF per um on Metal2 to Metal5, the nets
of the worst paths 0.123, 0.139, 0.124 and 0.128. The router places the wires of late nets and clocks with more
room than those of the average net.

Two more detailed routes of the same global routes, again by hand, show what the router does there. With the flow's
settings (timing on) the comparison left 2 ends beyond 0.2 ns (worst -0.208 ns), so part of the 9 is the route's
own spread; the extracted slack of the 195 ends that both routes share differs by -0.120 to +0.046 ns. With
``-no_timing`` the capacitance came out 2.0% higher and 15 ends beyond 0.2 ns, all the other way (worst +0.472
ns at ``u_cfg.gen_resp[1].data[16]``): without timing the late nets get no room, and the estimate then promises
more slack than the route gives. A net can also change by itself: ``net5107`` on the path to ``u_cfg.gen_resp[0].data[7]`` runs 481 um,
almost all on Metal5, in both routes, and extracts to 58.6 fF in one and 115.7 fF in the other (estimate 83.9
fF). Behind a ``sg13g2_buf_2`` and a ``sg13g2_nand4_1`` with 0.8 ns transitions, such nets move their ends by
0.1 to 0.2 ns.

Changes
-------

Layer RC fit (``flow/rc_fit.tcl``, ``flow/rc_fit.mk``)
   After the least squares over all nets, a timing step scales each signal layer's capacitance for the slack of
   the reference's 200 worst setup ends. A coordinate search on the estimate itself (steps of 0.08 down to 0.01,
   64 trials on run 013) takes the scales where the largest slack difference is least, while the overall
   capacitance stays within 5% of extraction, half the requirement. The scales are held to 0.7 to 1.3 and a
   scale on a bound is warned. The placement estimate is then set to the global-route estimate's total. On the
   layout of run 013 the fit of all nets leaves 0.243 ns; the timing step scales Metal2 by 0.87 and Metal3 by
   0.92 and leaves 0.168 ns at -4.8%. ``flow/layer_rc.tcl`` is this fit (commit e8ed0a3). It is the fourth
   attempt, after runs 004, 010 and 012.

Map corners (``flow/keepouts.tcl``, ``MAP_CORNER_KEEPOUT``)
   The overflowing gcell of run 013 lies where ``dl_map``'s west edge and top edge cut it. The rows diagonal to
   that corner, above the halo's end, were in neither the free strip in front of the pin edge nor the strip of
   lower density beside the map, and held cells of the gearbox's multiplexer (``sg13g2_a22oi_1`` at x 2304 to
   2320 um, y 593 to 620 um). Their select lines (``net10968`` and three more, from ``sg13g2_buf_1`` near x 2230
   um, y 514 um) ran north past the corner, through the gcell that the map covers in part. Each map's free strip
   now covers those rows too, 30 um past each end of its halo.

Channels (``MACRO_CHANNEL``)
   With the corner free, the next edge over its capacity lay in the uplink channel between ``ul_buf1`` and
   ``ul_buf2`` (17 tracks, 18 used, b2). Counting the vertical global routes across that channel gives 184 wires
   in b2 and 186 in run 013, against 187 tracks on Metal2 and Metal4 after the adjustments in 80 um: the channel
   was full along its length. The channels are now 100 um wide, about 236 tracks. The macro rows then stand
   40 um nearer the core's edges, inside the same outline.

Transition limit in placement's repair (``flow/resize_pre.tcl``, ``PLACE_MAX_TRANSITION``)
   The one end beyond 0.2 ns in b2, ``u_dn_tx.slice1[16]``, came from a ``sg13g2_nand3_1`` that drives 64 fF in
   the estimate and 81 fF after routing, with a transition of 0.89 and 1.11 ns; the capturing flop's setup time
   grows with it. b3 met the correlation, but ``make stage-margins`` failed on it: 144 ends that passed placement
   with 1.0 ns and 317 that passed the tree with 0.7 ns lost more than the margin plus 0.1 ns, up to 1.52 ns, all
   in ``u_loc_in``'s queues. At ``u_loc_in.u_dl_queue.gen_entry[3].data[36]`` a ``sg13g2_a22oi_1`` drove 65 fF at
   0.87 ns in the tree's estimate, and at global route ``sg13g2_inv_1`` cells drove 85 and 98 fF at up to 1.12 ns:
   the path went from 4.03 to 2.96 ns of slack. A limit of 0.5 ns (1,935 drivers were over it in b2's global
   routes) lets the repairs size or buffer such drivers. In the flow's constraints, for every stage (commit
   ec289d7, build b4), it also made the repair at global route rebuild long nets with 6 ns of slack: the inputs of
   ``dl_map`` lost 0.82 to 0.87 ns from the tree to sign-off behind two new buffers, and 2 ends missed the tree's
   margin. It was taken out again (0c71b70) and now holds in the design repair after global placement only
   (e2b662d); the later stages keep the library's limit.

Metal3 adjustment (``flow/fastroute.tcl``)
   With the limit, the repairs put more cells into the downlink transmitter's gearbox west of ``dl_map``, and its
   east-west wiring along the map's top edge filled the global routes: 2 edges in b4 and 1 in v2 (20 tracks, 21
   used), each just west of the strip of lower density. Of the 183 nets that cross x = 2196 um between y 540 and
   612 um in v2's global routes, 9 reach the map's pins; the others are the gearbox's own wiring (half of them
   shorter than 97 um) and 58 nets that run on east of the map's west edge. A wider strip (v2) moved the edge
   west, and a lower placement density for the whole block (v3) drew the band's logic into the north strip and
   overflowed 689 edges around the uplink row. Detailed routing of v2 used 34% of the Metal3 tracks and 51% of
   the Metal5 tracks in x 2050 to 2330 um, y 560 to 620 um, and 50% and 54% in the densest 80 um of it, where
   the global routes count 60% of Metal3 (adjustment 0.40) as the whole capacity. The adjustment is now 0.35.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Threads
     - Overflow after the last incremental route
     - ``make rc-check``
   * - b1
     - e8ed0a3: the timing step of the fit
     - 4
     - 3 edges: ``dl_map`` corner (12 tracks, 13 used), uplink channel next to ``ul_buf2`` (17, 18) twice
     - fail: 11 ends, worst +0.612 ns at ``u_cfg.gen_resp[1].data[7]``, capacitance -5.2%
   * - b2
     - 13900bf: b1 with the map corners free
     - 8
     - 1 edge: uplink channel next to ``ul_buf2`` (17, 18)
     - fail: 1 end, +0.337 ns at ``u_dn_tx.slice1[16]``, capacitance -4.5%
   * - b3
     - 27a8d04: b2 with 100 um channels
     - 8
     - 0 (the first route left 2 edges of 20 tracks in front of ``ul_buf1``, which the incremental routes cleared)
     - pass: worst -0.111 ns at ``u_rst_core.stage2`` recovery, capacitance -4.7%
   * - b4
     - ec289d7: b3 with the 0.5 ns transition limit
     - 8
     - 2 edges west of ``dl_map`` (20 tracks, 21 used)
     - pass: worst -0.157 ns, mean of the size 0.023 ns against 0.049 ns in b3, capacitance -5.4%

   * - v2
     - 448d74e: e2b662d with the strips beside the maps 120 um wide, reaching 60 um past the pin edge's halo
     - 8
     - 1 edge west of ``dl_map`` (20 tracks, 21 used), just west of the wider strip
     - pass: worst -0.139 ns, capacitance -5.6%; ``make stage-margins`` passes (least margins 0.83, 0.45, 0.40 ns)
   * - v3
     - e2b662d with a placement density of 0.50
     - 8
     - 689 edges, around the uplink row and in its channels
     - not run
   * - x1
     - v2 with the Metal3 adjustment at 0.35
     - 8
     - 1 edge west of ``dl_map`` (11 tracks, 12 used)
     - not run
   * - x2
     - 82f810b: e2b662d with the Metal3 adjustment at 0.35
     - 8
     - 0
     - pass: worst -0.128 ns at ``u_rst_core.stage2`` recovery, capacitance -5.9%; ``make stage-margins`` passes
       (least margins 0.78, 0.43, 0.35 ns)

``make stage-margins`` failed on b3 (144 and 317 misses at placement and after the tree) and on b4 (2 misses
after the tree), as described above.

The trial commits of v2, v3, x1 and x2 were made on side branches that did not land, so their hashes name nothing
in the repository; the table gives the change of each. The commits of the other builds are on main.

b1 shows that the timing step alone does not carry over to another layout: the ends of ``u_cfg.gen_resp`` sit
behind long nets and weak drivers, and their difference follows the route. In b3 the largest difference is 0.111
ns and the mean of the size 0.049 ns; on average the estimate gives 0.049 ns less slack than extraction.

The layer RC fit made again on the final layout (``make rc-fit`` in the worktree of x2, whose
``flow/layer_rc.tcl`` it rewrote there) scales Metal2 by 0.86 and Metal3 by 0.92 and leaves 0.146 ns at -5.0%
(the fit of all nets alone: 0.176 ns at 0.0%); its values lie within 4% of the committed ones (Metal2 0.1298
against 0.1346, Metal4 0.1566 against 0.1507, Metal5 0.1717 against 0.1677 fF per um with the slow factor). It is
not committed, since the final layout was built with the committed values. The platform's ``setRC.tcl`` leaves
0.107 ns on this layout but misses the capacitance by -11.5%.

Final layout and sign-off
-------------------------

A clean clone of commit 44bce15 (the flow of x2 with comments only added) was built with ``make route THREADS=8``
into an empty build folder in 12 minutes. Its routed DEF and global-route database are identical, byte for byte,
to those of x2. ``make power-sources`` left ``signoff/power_sources.toml`` unchanged. ``signoff run
signoff/rp3mux.toml --out build/signoff/full --record`` then ran every check in 26 minutes and wrote
``runs/signoff.csv`` (committed in 4549e23), while ``make handoff`` built the hand-off views beside it and all 14
read-backs passed.

.. list-table:: Flow figures of the final layout (the flow's own timing with the fitted layer RC)
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - Worst hold slow / fast (ns)
     - Overflow
     - Cells, cell area
   * - clock tree
     - +0.374
     - +0.315 / +0.100
     -
     - 42,224, 945,625 um2
   * - global route
     - +0.308
     - +0.303 / +0.100
     - 0 gcell edges after the last incremental route
     - 42,585, 946,551 um2
   * - detailed route, flow's extraction
     - +0.488
     - +0.254 / +0.059
     - router 0 violations, 0 antenna violations
     - 42,585 (1,149 hold cells, 592 delay cells), 946,551 um2

The worst setup ends of the flow's stages are the recovery checks of the reset synchronizers fed from ``rst_n``
(``doc/stage_margins.rst``).

.. list-table:: Sign-off, run 013 against run 014
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 014
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - worst flip-flop setup, slow
     - +1.044 ns
     - +0.924 ns (``u_dl_buf.u_buf2.rdata[26]``)
   * - worst recovery, slow
     - +0.689 ns
     - +0.427 ns (``rst_n`` to ``u_dn_cdc.u_wr_rst.stage2``)
   * - hold, fast
     - +0.082 ns
     - +0.048 ns (``cfg_node_addr[1]`` to ``node_addr[1]``)
   * - shift mode setup, slow
     - +14.09 ns
     - +14.37 ns
   * - clock skew; port registers to mean arrival
     - 0.177, 0.106 ns
     - 0.233, 0.134 ns
   * - power on the workload
     - 51.3 mW
     - 52.4 mW
   * - static IR drop, worst rail
     - 0.108% (1.29 mV)
     - 0.095% (1.14 mV)
   * - wire capacitance, slow
     - 628.0 pF
     - 641.1 pF
   * - placed cells, cell area, utilization
     - 40,989, 933,090 um2, 56.1%
     - 42,640, 946,850 um2, 56.5%
   * - DRC, LVS
     - 0, 11 of 11
     - 0, 11 of 11

Excerpt of the report::

   signoff 1.6d: rp3mux (block, ihp-sg13g2); logs in /var/cache/rp3mux-build/rel2/signoff/full
   PASS  slack        51 of 51 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 494 s
   PASS  gatesim      24 of 24 items passed, 850 s
   PASS  clocks       16 of 16 items passed, 912 s
   PASS  routing      6 of 6 items passed, 979 s
   PASS  rtl          6 of 6 items passed, 1022 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  lvs          11 of 11 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 1543 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rp3mux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` from a clean clone of commit 4549e23 (the flow of 44bce15 with the recorded figures) rebuilt every
stage into an empty build folder, built the hand-off views and the feed points, and gave the same layout:
``SIGNOFF PASS rp3mux: 30 passed``, with the ``record`` check now comparing all 21 figures with
``runs/signoff.csv``. Every own check then passed, and each failed on its bad input:

.. list-table:: Own checks on the final layout (``make signoff``, clean clone of 4549e23)
   :header-rows: 1

   * - Check
     - Result
   * - ``make layout-check``
     - 0 items failed: channels 100.0 um, 9 hard blockages with 0 cells in them, chains of 1,268 to 1,269 and 669
   * - ``make cell-check``
     - 42,593 instances of 57 cells, 0 barred
   * - ``make equiv-place``
     - equivalent, exit 0 after 7 s
   * - ``make scan-sim``
     - 8 chains, 0 wrong bits
   * - ``make xsim``
     - 0 unknown control samples after reset
   * - ``make throughput-sizes``
     - 3.8095 cycles per message, none lost, at 16 and 48 entries
   * - ``make handoff`` read-backs
     - 14 pass
   * - ``make rc-check``
     - capacitance -5.9%, every one of the 200 worst ends within 0.2 ns (worst -0.128 ns at ``u_rst_core.stage2``
       recovery, mean of the size 0.023 ns)
   * - ``make stage-margins``
     - 1.0, 0.7 and 0.7 ns with 0 misses; least margins 0.78, 0.43 and 0.35 ns

The kit's extra DRC rules ran on the GDS of the clean clone of 44bce15 in ``make drc-extra`` (sign-off's drc check
with ``extra_rules`` set, 77 minutes, beside the recording run)::

   signoff 1.6d: rp3mux_extra_drc (block, ihp-sg13g2); logs in /var/cache/rp3mux-build/rel2/signoff/drc_extra
   PASS  drc          3 of 3 items passed, 4628 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

``signoff run signoff/rp3mux.toml --release --out build/signoff/release`` on the same clean clone of 4549e23 then
gave ``SIGNOFF PASS rp3mux: 30 passed`` with the release bars, the recorded figures compared (``record`` 21 of 21).
Release 1.1 is commit c094dab, with the design, constraints and flow of 44bce15.
