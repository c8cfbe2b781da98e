Setup margins of the stages
===========================

The flow times setup at the slow corner in the functional mode at three stages before routing: after placement,
after the clock tree and at global route. Each stage repairs setup to a margin, and the margin is the slack that an
endpoint can still lose on its way to sign-off. An endpoint passes a stage when its slack there is at least the
margin, and it must then lose no more than the margin plus 0.1 ns by sign-off. The margins were set in run 011 and
hold on the final layouts of run 014 and of release 1.4 (run 019), which were built with them; ``make stage-margins``
checks them on any routed layout of the flow.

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
     - 30,033
     - -0.842
     - 0
     - 019
   * - Clock tree
     - 0.7
     - 30,035
     - -0.671
     - 0
     - 019
   * - Global route
     - 0.7
     - 30,033
     - -0.411
     - 0
     - 019

On the layout of run 011 the table read 30,022, 30,037 and 30,035 endpoints passing, with worst losses of -0.743,
-0.706 and -0.526 ns; on the final layout of run 014, 30,032, 30,033 and 30,033 with -0.879, -0.522 and -0.450 ns,
and least margins without misses of 0.78, 0.43 and 0.35 ns. On release 1.4's layout (run 019) the least margins
without misses are 0.75, 0.58 and 0.32 ns.
The endpoints below a margin are the recovery checks of the reset synchronizers ``u_dn_cdc.u_wr_rst`` and
``u_dn_cdc.u_store_rst``, fed from ``rst_n``, at every stage (0.30 to 0.60 ns), and ``u_rst_core.stage2`` at
placement (0.99 ns); they pass sign-off.

rp3mux_deep
~~~~~~~~~~~

rp3mux_deep is built with the same margins and the same fitted layer RC, which were set on rp3mux. The table comes
from its own layout (run 020) and the recording sign-off run of release 2.0 on it (run 021), with 30,109
endpoints. ``make BLOCK=rp3mux_deep stage-margins`` gave the same figures on both runs.

.. list-table:: Setup margins of rp3mux_deep, slow corner, functional mode
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Endpoints passing
     - Worst loss (ns)
     - Misses
     - Least margin without misses (ns)
     - Run
   * - Placement
     - 1.0
     - 29,719
     - -1.071
     - 0
     - 0.98
     - 021
   * - Clock tree
     - 0.7
     - 29,720
     - -0.744
     - 0
     - 0.65
     - 021
   * - Global route
     - 0.7
     - 29,719
     - -0.500
     - 0
     - 0.40
     - 021

The endpoints below a margin are mostly the 384 read capture registers of the six 1024x64 buffers, whose clock to
output is 0.85 ns longer than the 512x64's. They stand at 0.55 to 0.80 ns at every stage and at +0.570 ns and more
at sign-off. The others are the recovery checks of the reset synchronizers ``u_dn_cdc.u_wr_rst``,
``u_dn_cdc.u_store_rst`` and ``u_rst_core``, as in rp3mux. The worst loss at placement, 1.071 ns, is within the
margin plus 0.1 ns.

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
