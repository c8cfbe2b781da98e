Setup margins of the stages
===========================

The flow times setup at the slow corner in the functional mode at three stages before routing: after placement,
after the clock tree and at global route. Each stage repairs setup to a margin, and the margin is the slack that an
endpoint can still lose on its way to sign-off. An endpoint passes a stage when its slack there is at least the
margin, and it must then lose no more than the margin plus 0.1 ns by sign-off. The margins below hold on the layout
of run 011, which was built with them, and ``make stage-margins`` checks them on any routed layout of the flow.

How each stage is timed
-----------------------

Every stage estimates its wires with the fitted layer RC of the flow, whose capacitance carries sign-off's factor of
1.12 at the slow corner.

Placement
   The clocks are ideal, at the latencies that the tree gives at slow: 1.84 ns for ``clk``, 0.90 ns for
   ``dn_rx_clk`` and 1.03 ns at the memories' clock pins, which hang on the tree near its root. The ports
   ``rst_n`` and ``dn_rx_rst_n`` are bounded by ``set_max_delay -ignore_clock_latency``, and once the tree is built
   their budget counts from the reference register's clock arrival, which that option leaves in. Their late input
   delays therefore take the latency of their clock at placement. Timing-driven global placement keeps ideal clocks
   without latencies.

   The reset distribution that placement buffers, from each reset synchronizer to the registers' asynchronous pins,
   is kept from placement on. Before detailed placement, setup is repaired to the placement margin and hold is
   repaired with the clocks at their latencies at fast (0.86, 0.42 and 0.50 ns). Most delay cells go to the
   memories' data and address inputs, whose hold at fast needs up to 0.46 ns.

Clock tree
   The clocks are propagated and the port budgets follow the tree. Setup and hold are repaired at both corners, and
   setup repair neither downsizes cells, removes buffers, swaps pins nor rebuilds logic, so that paths which met are
   left as placement timed them.

Global route
   The global routes' estimate is used, and setup and hold are repaired as after the tree, with the same margin.

Margins
-------

The table gives each margin with the endpoints that pass it among the 30,037 flip-flop, memory and output
endpoints, the worst loss of a passing endpoint from the stage to sign-off, and the endpoints that lose more than
the margin plus 0.1 ns (misses). The sign-off slack of an endpoint is the lower of the routed block's own timing and
the sign-off command's figure.

.. list-table:: Setup margins, slow corner, functional mode
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Endpoints passing
     - Worst loss (ns)
     - Misses
     - Run
   * - Placement
     - 1.0
     - 30,022
     - -0.743
     - 0
     - 011
   * - Clock tree
     - 0.7
     - 30,037
     - -0.706
     - 0
     - 011
   * - Global route
     - 0.7
     - 30,035
     - -0.526
     - 0
     - 011

The final layout of run 013 gives the same figures, and ``make stage-margins`` passes on it against that run's
sign-off. The least margins without misses on that layout are 0.65, 0.61 and 0.43 ns. On the layout before the floorplan's
last change they were 0.85, 0.70 and 0.42 ns, so the margin after the tree keeps no more room than that. The
endpoints below a margin are the reset synchronizers of ``u_dn_cdc`` fed from ``rst_n`` and eleven BIST data inputs
of ``u_ul_map.u_ram.u_mem`` at placement, and the synchronizer ``u_dn_cdc.u_wr_rst`` at global route (0.538 ns).
The next repair lifts them all.

The placement margin is ``PLACE_SETUP_MARGIN`` in the placement settings, and the margin after the tree and at
global route is ``TREE_SETUP_MARGIN`` in the clock tree settings. Both are the repairs' targets.

Checking the margins
--------------------

``make stage-margins`` times the four stage databases of the flow build and compares them with the sign-off
command's timing of the slow corner, which ``SIGNOFF_TIMING`` names::

   signoff run signoff/rp3mux.toml --only slack --out build/signoff/margins
   make stage-margins SIGNOFF_TIMING=build/signoff/margins/timing/func/slow_1p08V_125C/sta.tsv

It prints the least margin of each stage without misses, and fails on any miss. ``make stage-margins-case`` runs
the comparison with a margin of -1 ns after the tree and must fail.
