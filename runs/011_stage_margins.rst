Run 011: stage margins from the causes of the losses
====================================================

Run 007 found that endpoints lost up to 2.8 ns from placement, 1.0 ns from the clock tree and 1.6 ns from global
route to sign-off, against margins of 0 and 0.3 ns. This run finds the causes, changes the flow so that each stage
times what the later stages will do, and sets the margins from the data. All runs start from the RTL of fc881ea with
4 threads. Run B is the flow of fc881ea with the platform's RC, built in ``build/base``. The later runs take the
fitted layer RC of commit 933236c and 3b67ca5, merged at 7f4ae1b. The final layout is run 5, the flow of 2063d18
with the floorplan of main, in ``build/flow`` (stage databases of 2026-12-21 14:37 to 14:45 UTC). Its sign-off
timing is ``signoff run signoff/rp3mux.toml --only slack,electrical --out build/signoff/margins``, which took 224 s
and passed both groups.

Causes and fixes
----------------

Placement timed ideal clocks with no latency. After the tree the registers' clocks arrive 1.82 to 1.87 ns late at
slow and the memories' about 0.8 ns earlier, so every path into a memory lost that skew. Placement timing now sets
the latencies of both clocks and of the memories' clock pins. The ports ``rst_n`` and ``dn_rx_rst_n`` are bounded by
``set_max_delay -ignore_clock_latency``, whose budgets count from the reference register's clock after the tree,
so their late input delays take the clock's latency too (the reset synchronizers fed from them lost 1.4 to 1.9 ns
before).

The reset distribution lost most. The repair after the tree sized every cell for slack and area, and rebuilt the
trees from ``u_rst_core.stage2`` in chains of ``sg13g2_buf_1``. The reset of ``u_up_tx.gear_data[53]`` went from
10 buffers, 2.23 ns after the synchronizer's clock, to 14 buffers, nine of them ``sg13g2_buf_1``, and 4.96 ns.
The buffers and nets from each reset synchronizer to the asynchronous pins are now kept as placement built them
(1,855 nets and 1,799 buffers in run 5), and the setup repair after the tree and at global
route no longer downsizes, removes buffers, swaps pins or rebuilds logic. The rebuilt logic had moved loads onto a
``sg13g2_nand2_1`` of ``u_dn_tx.group_next`` (0.028 to 0.083 pF). Four repairs were compared after the tree on one
placement with the platform's RC:

.. list-table:: Repair after the tree, worst loss of an endpoint from placement to the tree
   :header-rows: 1

   * - Repair
     - Worst loss (ns)
     - Setup WNS after repair (ns)
   * - as in fc881ea
     - -3.501
     - 0.488
   * - no buffer removal
     - -2.535
     - 0.243
   * - no buffer removal, no downsizing
     - -1.410
     - 0.154
   * - changes to few cells at a time
     - not measured
     - -0.405 (not repaired)

The memories' data and address inputs need delay cells at fast, up to 0.46 ns of hold, which the repair after the
tree added to paths that placement had already timed (-1.26 ns at ``u_ul_buf.u_buf1.u_mem/A_DIN[45]``). Hold is now
repaired before detailed placement, with the clocks at their latencies at fast, and setup to the placement margin.
A hold margin of 0.2 ns there put in 7,180 delay cells, so it stays at 0.1 ns (545 cells). With the latencies in
timing-driven global placement too, global routing overflowed on 326 to 500 gcell edges; without them 34 to 58, so
global placement keeps ideal clocks.

Results
-------

Figures are against the lower of the routed block's own timing and sign-off's, at slow in the functional mode,
over 30,037 endpoints. Run B has no sign-off run and is against the routed block alone.

.. list-table:: Least margin without misses (ns) and worst loss of a passing endpoint (ns)
   :header-rows: 1

   * - Run
     - Flow
     - Margins (ns)
     - Placement
     - Clock tree
     - Global route
     - Misses
     - Overflow
   * - B
     - fc881ea, platform RC, routed block only
     - 0 / 0.3 / 0.3
     - 2.65 (-2.747)
     - 0.61 (-0.705)
     - 1.07 (-1.163)
     - 8,317 / 151 / 320
     - 4
   * - 1
     - latencies, reset kept, repair without downsizing or buffer removal
     - 0 / 0.3 / 0.3
     - 1.66 (-1.756)
     - 0.57 (-0.662)
     - 0.44 (-0.535)
     - 7,033 / 44 / 7
     - 497
   * - 2
     - and hold and setup repair at placement, reset ports, no pin swaps
     - 0.9 / 0.6 / 0.6
     - 0.99 (-1.081)
     - 0.61 (-0.705)
     - 0.48 (-0.578)
     - 1 / 1 / 0
     - 326
   * - 3
     - and ideal clocks in global placement
     - 1.0 / 0.65 / 0.65
     - 0.77 (-0.869)
     - 0.68 (-0.773)
     - 0.48 (-0.577)
     - 0 / 1 / 0
     - 34
   * - 4
     - margin 0.7 after the tree (bdf9e91)
     - 1.0 / 0.7 / 0.7
     - 0.85 (-0.942)
     - 0.70 (-0.798)
     - 0.42 (-0.510)
     - 0 / 0 / 0
     - 66
   * - 5
     - run 4 merged with the floorplan of main (2063d18)
     - 1.0 / 0.7 / 0.7
     - 0.65 (-0.743)
     - 0.61 (-0.706)
     - 0.43 (-0.526)
     - 0 / 0 / 0
     - 1

``make stage-margins`` on the layout of run 5, with sign-off's timing of that layout::

   stage           margin    ends  passing    worst  misses   least  worst end
   placement         1.00   30037    30022   -0.743       0    0.65  u_loc_in.u_dl_queue.gen_entry[2].data[12]$_DFF_PP0_/D
   clock tree        0.70   30037    30037   -0.706       0    0.61  u_loc_in.u_dl_queue.gen_entry[1].data[12]$_DFF_PP0_/D
   global route      0.70   30037    30035   -0.526       0    0.43  u_loc_in.u_dl_queue.gen_entry[2].data[0]$_DFF_PP0_/D
   PASS every stage holds its margin

``make stage-margins-case`` fails on the same data, as it must, and run 4 passed too. The endpoints below a margin
are the reset synchronizers of ``u_dn_cdc`` fed from ``rst_n`` (``u_wr_rst`` 0.714 ns at placement and 0.538 ns at
global route, ``u_store_rst`` 0.913 ns at placement) and eleven BIST data inputs of ``u_ul_map.u_ram.u_mem`` at
placement (0.637 to 0.924 ns), all of which the next repair lifts. In run 4 the margin after the tree had no room
left: ``u_up_tx.gear_data[51]`` lost 0.798 ns against 0.8 ns allowed, and its global-route estimate read 1.081 ns
below the tree and 0.560 ns below the routed block. In run 5 the least margins are 0.65, 0.61 and 0.43 ns.

On the routed layout of run 5 the worst setup slack is 0.777 ns at slow (0.771 ns in run B), hold at fast is 0.087
ns on the routed block and 0.082 ns in sign-off, global routing overflows on one gcell edge and detailed routing is
clean. The layout has 1,073 hold cells and 932,796 um2 of cell area. In run 4, on the floorplan of run B, the
changes cost 1,435 hold cells against 880 and 918,970 um2 against 913,354 um2 (+0.6%). Sign-off's slack group
passes on runs 1 to 5, and its electrical group on runs 2 to 5.

Not checked: hold, the fast and typical corners and the ``shift`` mode against their own margins, and the rest of
the sign-off command. The new scripts of placement (``flow/place_clock.tcl``, ``flow/place_repair.tcl`` and
``flow/reset_tree.tcl``) are not inputs of the placement rule yet, so a change to them alone does not restart
placement.
