Run 012: crowding in the global-route estimate
==============================================

Run 010 fitted one capacitance per layer and left 7 of the 200 worst setup ends beyond 0.2 ns on
``build/flow_rc`` and 16 on ``build/flow_rcbase``. Its diagnosis was that a net's capacitance depends on its
neighbours, which one value per layer cannot follow. This run tries the estimates of the layout tool that take
the neighbours into account, against the same reference: sign-off's slow extraction (OpenRCX with the nominal
rules, capacitance x1.12), the same 200 ends and the comparison of ``make rc-check``. The layouts are the
routed blocks of run 010, read where they are (``FLOW_BUILD=/var/cache/rp3mux-build/flow_rc`` and
``flow_rcbase``), with the outputs in ``build/rcfit`` and ``build/rcfit_base`` of this branch. The targets are
at commit 3890eec and ran with 4 threads: ``make rc-crowding`` in about 2 minutes, ``make rc-net-caps`` in
under half a minute.

Estimates tried
---------------

Both estimates are the layout tool's own and are set by the hook ``tools/rc_crowding.tcl`` after the
committed ``flow/layer_rc.tcl``.

Crowding factors
   The tool can weigh each layer's capacitance by two factors, one for a lone wire and one for a crowded
   wire, and gives every net a lone and a crowded part from its global routes. The estimate is linear in
   the factors (the parts measured alone add up to the estimate with both factors at 1, to 0.1 pF), so the
   eight factors of Metal2 to Metal5 are fitted by least squares over all nets, as run 010 fitted the
   layers.

Extraction rules
   The tool can also estimate from the extraction rules, with the spacing to the neighbours taken from the
   global routes. The rules are the nominal ones, so the hook reads a copy with every capacitance scaled by
   1.12 (``flow/rc_rules_scale.py``). The layer values are then not used for the estimate, so run 010's fit
   does not carry over.

.. list-table:: Fitted factors for a lone and a crowded wire
   :header-rows: 1

   * - Layer
     - ``build/flow_rc``
     - ``build/flow_rcbase``
   * - Metal2
     - 0.748, 1.701
     - 0.747, 1.827
   * - Metal3
     - 0.450, 2.043
     - 0.558, 2.040
   * - Metal4
     - 0.831, 1.498
     - 0.777, 1.665
   * - Metal5
     - 0.496, 1.900
     - 0.426, 1.897

Results
-------

.. list-table:: Global-route estimate against the reference at the slow corner
   :header-rows: 1

   * - Layout
     - Estimate
     - Error overall
     - Worst end
     - Mean of the size
     - Ends over 0.2 ns
   * - ``build/flow_rc``
     - committed layer RC (run 010)
     - 0.0%
     - -0.473 ns
     - 0.068 ns
     - 7
   * - ``build/flow_rc``
     - crowding factors fitted on this layout
     - -0.5%
     - -0.478 ns
     - 0.063 ns
     - 6
   * - ``build/flow_rc``
     - extraction rules x1.12
     - -0.3%
     - -0.486 ns
     - 0.054 ns
     - 13
   * - ``build/flow_rc``
     - committed layer RC, each net's extracted capacitance
     - 0.0%
     - +0.016 ns
     - 0.007 ns
     - 0
   * - ``build/flow_rcbase``
     - committed layer RC (run 010)
     - +0.1%
     - +0.560 ns
     - 0.056 ns
     - 16
   * - ``build/flow_rcbase``
     - crowding factors fitted on this layout
     - +0.6%
     - +0.508 ns
     - 0.049 ns
     - 7
   * - ``build/flow_rcbase``
     - crowding factors of ``build/flow_rc``
     - -0.4%
     - +0.484 ns
     - 0.045 ns
     - 13
   * - ``build/flow_rcbase``
     - extraction rules x1.12
     - -0.2%
     - +0.373 ns
     - 0.031 ns
     - 4
   * - ``build/flow_rcbase``
     - committed layer RC, each net's extracted capacitance
     - 0.0%
     - +0.041 ns
     - 0.020 ns
     - 0

A difference is the estimate's slack less the reference's. Every estimate meets the capacitance requirement,
and none meets the 0.2 ns requirement on both layouts. The factors of ``build/flow_rc`` were applied to
``build/flow_rcbase`` by hand with the same hook. A fit of one factor per layer on the scaled rules, also
run by hand, left 13 ends on ``build/flow_rc`` and 6 to 9 on ``build/flow_rcbase``. On ``build/flow_rc`` the
best estimate still fails at the receiver's header register::

   fitted crowding: setup slack of 200 ends, estimate less extraction: worst -0.478 ns at
   u_up_rx.hdr[4]$_DFF_PP0_/D (extracted +1.175 ns), mean of the size 0.063 ns, mean -0.006 ns
   FAIL 6 ends differ by more than 0.2 ns

Cause
-----

``make rc-net-caps`` writes the committed estimate as SPEF, scales each net's capacitance to its extracted
value and times the block again. The resistors and their topology stay as estimated from the global
routes. All 200 ends then fall within 0.041 ns, so the whole difference is in the capacitance of single nets.

The crowding factors come out as intended (a crowded wire 1.5 to 2.0 times the layer value, a lone one 0.43
to 0.83), but they move the nets that matter very little. For the nets above 20 fF on ``build/flow_rc``, the
estimate over extraction lies between 0.81 and 1.22 (10th and 90th percentile) with the crowding factors,
against 0.81 and 1.24 with the committed values. The nets of the header paths show why. The worst, ``net6310``
(``remap13873``, an ``o21ai_1``), runs 300 um on Metal5 and extracts to 35.0 fF. The global routes give it a
crowded part of 18.5 fF beside a lone part of 33.0 fF, since its gcells carry Metal5 guides of 5 to 16 nets
over 17 tracks. The router left the adjacent track (0.42 um) empty along the whole of its Metal5. Every
estimate puts it at 53 to 55 fF:

.. list-table:: Wire capacitance in fF at the slow corner on ``build/flow_rc``
   :header-rows: 1

   * - Net, path
     - Extracted
     - Committed
     - Crowding
     - Rules x1.12
   * - ``net6310``, ``u_up_rx.hdr[4]``
     - 35.0
     - 54.6
     - 53.4
     - 53.8
   * - ``_11051_``, ``u_up_rx.hdr[1]``
     - 35.5
     - 48.8
     - 49.2
     - 49.0
   * - ``_11115_``, ``u_up_rx.hdr[10]``
     - 37.5
     - 46.0
     - 45.4
     - 45.7
   * - ``net12002``, ``u_cfg.gen_resp``
     - 68.8
     - 55.7
     - 52.1
     - 51.5

``net12002`` is the opposite case, with a wire on the adjacent track along nearly all of its Metal5 and
Metal3 runs. Its global routes, on Metal3 and Metal4, give it a crowded part of 11.4 fF beside 54.2 fF lone,
a smaller crowded share than that of ``net6310``. Which track a net gets, and so whether its
neighbours sit at 0.42 um or leave the next tracks free, is decided by detailed routing, in gcells that are
half full. Neither the gcell occupancy nor the rules' spacing taken from it can tell the two cases apart.

The clock nets show a second, smaller bias. The nets of the tree's trunk (32 on ``build/flow_rc``, 44 on
``build/flow_rcbase``) are routed with the clock tree's non-default rule, at two to almost three times the
minimum spacing. Extraction gives 41.3 pF on all clock nets of ``build/flow_rc``, the committed values 47.9
pF, the crowding factors 47.2 pF and the rules 45.0 pF (38.8, 46.3, 45.9 and 42.5 pF on
``build/flow_rcbase``). The rules come closest here. On the clock path of ``build/flow_rcbase``'s worst end,
``clknet_1_0__f_clk`` extracts to 183.4 fF, against 214.8 fF committed and 184.1 fF from the rules.

Outcome
-------

The requirement is not met, and the flow keeps run 010's layer RC at every stage. The best figures are the
fitted crowding factors on ``build/flow_rc`` (6 ends, worst -0.478 ns) and the rules on
``build/flow_rcbase`` (4 ends, worst +0.373 ns). No estimate is best on both layouts. The rules leave the
most ends of all on ``build/flow_rc``, and the crowding factors fitted on one layout leave 13 ends on the
other. What the requirement
needs is a net capacitance that the global routes do not contain: either the estimate must see the track
assignment, or the long nets driven by small cells must be buffered or sized so that 20 fF more or less moves
their delay by less than 0.2 ns.

Not checked: the fast and typical corners, hold, the ``shift`` mode, the placement estimate with crowding,
and a flow run with either estimate in the stages, since neither passed. The ``signoff`` command was not run
for this record.
