Setup margins of the stages
===========================

The flow times setup at the slow corner in the functional mode at three stages before routing: after placement,
after the clock tree and at global route. Each stage repairs setup to a margin, and the margin is the slack that an
endpoint can still lose on its way to sign-off. An endpoint passes a stage when its slack there is at least the
margin, and it must then lose no more than the margin plus 0.1 ns by sign-off. Run 025 raised the clock tree's
margin from 0.7 to 0.85 ns and placement's from 1.0 to 1.1 ns, and run 027 raised rp3mux_deep's tree margin to
0.9 ns; ``make stage-margins`` checks them on any routed layout of the flow.

How each stage is timed
-----------------------

Placement and the clock tree estimate their wires with the fitted layer RC of the flow, whose capacitance carries
sign-off's factor of 1.12 at the slow corner. From global route on, the estimate forecasts extraction from the kit's
rules with the same factor, and takes each wire's neighbours in the global routes into account.

Placement
   The clocks are ideal, at the latencies that the tree gives at slow: 1.84 ns for ``clk``, 0.90 ns for
   ``dn_rx_clk`` and 1.03 ns at the memories' clock pins, which hang on the tree near its root. The ports
   ``rst_n`` and ``dn_rx_rst_n`` are bounded by ``set_max_delay -ignore_clock_latency``, and once the tree is built
   their budget counts from the reference register's clock arrival, which that option leaves in. Their late input
   delays therefore take the latency of their clock at placement. Timing-driven global placement keeps ideal clocks
   without latencies.

   The design repair after global placement keeps every transition within 0.5 ns at slow (the library allows
   2.5 ns), so that no small cell drives a long net whose delay the later routes move by a large amount. Without
   it, ``sg13g2_a22oi_1`` and ``sg13g2_inv_1`` cells drove 65 to 98 fF at up to 1.1 ns, and ends of ``u_loc_in``'s
   queues lost up to 1.5 ns from placement to sign-off (run 014). The later stages keep the library's limit, so
   that their repairs do not rebuild long nets that meet timing.

   The reset distribution that placement buffers, from each reset synchronizer to the registers' asynchronous pins,
   is kept from placement on. Before detailed placement, setup is repaired to the placement margin and hold is
   repaired with the clocks at their latencies at fast (0.86, 0.42 and 0.50 ns). Most delay cells go to the
   memories' data and address inputs, whose hold at fast needs up to 0.46 ns.

Clock tree
   The clocks are propagated and the port budgets follow the tree. Setup and hold are repaired at both corners, and
   setup repair neither downsizes cells, removes buffers, swaps pins nor rebuilds logic, so that paths which met are
   left as placement timed them.

Global route
   Nets whose pins span more than 200 um are routed on Metal4 and Metal5, where detailed routing put them anyway.
   The global routes' estimate is used, and setup and hold are repaired as after the tree, with the same margin.

Margins
-------

The tables give each margin with the endpoints that pass it among the flip-flop, memory and output endpoints, the
worst loss of a passing endpoint from the stage to sign-off, the endpoints that lose more than the margin plus
0.1 ns (misses), and the least margin that would leave no miss. The sign-off slack of an endpoint is the lower of the
routed block's own timing and the sign-off command's figure. Both tables come from the layouts of run 027 (design
commit 7d5edda).

.. list-table:: Setup margins of rp3mux, slow corner, functional mode, 30,314 endpoints
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Endpoints passing
     - Worst loss (ns)
     - Misses
     - Least margin without misses (ns)
   * - Placement
     - 1.1
     - 30,310
     - -0.916
     - 0
     - 0.82
   * - Clock tree
     - 0.85
     - 30,314
     - -0.696
     - 0
     - 0.60
   * - Global route
     - 0.85
     - 30,310
     - -0.441
     - 0
     - 0.35

.. list-table:: Setup margins of rp3mux_deep, slow corner, functional mode, 30,386 endpoints
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Endpoints passing
     - Worst loss (ns)
     - Misses
     - Least margin without misses (ns)
   * - Placement
     - 1.1
     - 29,995
     - -0.976
     - 0
     - 0.88
   * - Clock tree
     - 0.9
     - 30,002
     - -0.842
     - 0
     - 0.75
   * - Global route
     - 0.9
     - 30,002
     - -0.533
     - 0
     - 0.44

The margins were first set in run 011 at 1.0 ns for placement and 0.7 ns after the tree. On release 1.6's first
layout (run 024), two ends of ``u_ul_buf.stage_pending`` that met 0.7 ns after the tree lost 0.93 ns by sign-off. In
run 025, with the long nets on the upper layers, the self-test inputs of rp3mux_deep's memories
(``A_BIST_ADDR`` and ``A_BIST_WEN``, over 5 ns of slack) lost up to 1.15 ns from placement, most of it to the
hold delay cells that the memories' inputs take after the tree. The margins were raised to cover both. On the
layouts of run 026 one such input, ``A_BIST_ADDR[5]`` of rp3mux_deep's downlink map, passed the tree with its 0.85 ns
and lost 0.979 ns by sign-off, one miss by 0.029 ns, with 0.88 ns the least tree margin without a miss. rp3mux_deep
repairs to 0.9 ns after the tree and at global route from run 027, and its layout then has no miss.

On the layouts of run 025 the endpoints of rp3mux below a margin were the recovery checks of the reset
synchronizers ``u_dn_cdc.u_wr_rst``, ``u_dn_cdc.u_store_rst`` and ``u_rst_core``, fed from ``rst_n``, at every
stage, and at placement the late-read registers ``u_cfg.dl_late``, ``u_dl_buf.read_cleared`` and
``u_ul_buf.read_cleared``. In rp3mux_deep they were
mostly the 384 read capture registers of the six 1024x64 buffers, whose clock to output is 0.85 ns longer than the
512x64's, the same recovery checks, and at placement and global route the late-read registers of both directions.
All of them pass sign-off.

The placement margin is ``PLACE_SETUP_MARGIN`` in the placement settings, and the margin after the tree and at
global route is ``TREE_SETUP_MARGIN`` in the clock tree settings, 0.85 ns unless the block's settings give their
own (0.9 ns in rp3mux_deep's). Both are the repairs' targets.

Checking the margins
--------------------

``make stage-margins`` times the four stage databases of the flow build and compares them with the sign-off
command's timing of the slow corner, which ``SIGNOFF_TIMING`` names::

   signoff run signoff/rp3mux.toml --only slack --out build/signoff/margins
   make stage-margins SIGNOFF_TIMING=build/signoff/margins/timing/func/slow_1p08V_125C/sta.tsv

By default it reads the timing of the whole sign-off run in ``build/signoff/full`` (``build/signoff_deep/full`` for
rp3mux_deep).

It prints the least margin of each stage without misses, and fails on any miss. ``make stage-margins-case`` runs
the comparison with a margin of -1 ns after the tree and must fail.
