Run 004: layer RC fitted to extraction
======================================

The global-route stage repairs timing on parasitics estimated from the global routes with the platform's
``set_layer_rc`` values, while sign-off times the block on extracted parasitics. This run fits the layer RC of the
estimate to extraction of the same block. The layout is the one of run 003 (commit 17497d7 RTL and flow), with
``5_1_grt.odb`` and ``6_final.odb`` dated 2026-12-21 08:24 and 08:25 UTC. The fit and its checks are at commit
2c20e28, run as ``make rc-fit``, ``make rc-check`` and ``make rc-check-case`` with 4 threads. Each took under
half a minute.

Both sides are timed at the slow corner with the functional constraints and propagated clocks. The reference
is the routed block extracted with the platform's ``rcx_patterns.rules``, as the flow's final report does. The
estimate is ``estimate_parasitics -global_routing`` on the global-routed database after the platform's
``setRC.tcl``. Net capacitance is the wire capacitance of all 42,855 signal and clock nets (pin capacitance is
left out, since it is equal on both sides). The compared ends are the 200 worst setup ends after extraction
among flip-flops, memory inputs and outputs, with the clock gates' latches left out as in the stage reports.

The estimate is linear in each layer's capacitance, so each layer's share of every net was measured alone and
the capacitance scale factors were fitted by least squares over the nets, then scaled together to make the
totals agree. The global routes put no capacitance on Metal1, so it keeps the platform's value. Resistance was
fitted as one factor for all layers and vias, because a search per layer drifted to factors below 0.1 that no
layer has while gaining less than 0.01 ns. The score falls steadily as resistance goes down, and the search
stopped at its lowest step, x0.2. This brings Metal2 to 0.51 ohm/um, close to the 0.44 ohm/um of the
extraction rules.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance scale
     - Resistance scale
   * - Metal1
     - 1.000 (no share)
     - 0.200
   * - Metal2
     - 0.866
     - 0.200
   * - Metal3
     - 0.985
     - 0.200
   * - Metal4
     - 0.764
     - 0.200
   * - Metal5
     - 1.671
     - 0.200
   * - vias
     - n/a
     - 0.200

.. list-table::
   :header-rows: 1

   * - Layer RC
     - Wire capacitance
     - Error overall
     - Worst end
     - Mean of the size
     - Ends over 0.2 ns
   * - platform ``setRC.tcl``
     - 509.4 pF
     - -7.9%
     - +1.254 ns
     - 0.089 ns
     - 15
   * - fitted ``flow/layer_rc.tcl``
     - 553.3 pF
     - 0.0%
     - +0.353 ns
     - 0.045 ns
     - 13

Extraction gives 553.3 pF. A difference is the estimate's slack less the extracted slack. The fit meets the
capacitance requirement, though the platform's values already met it, and halves the mean slack difference.
It does not meet the 0.2 ns requirement, so ``make rc-check`` fails on the committed file::

   flow/layer_rc.tcl: setup slack of 200 ends, estimate less extraction: worst +0.353 ns at
   u_cfg.gen_resp[1].data[1]$_DFF_PP0_/D (extracted +1.233 ns), mean of the size 0.045 ns, mean -0.004 ns
   FAIL 13 ends differ by more than 0.2 ns

Nine of those ends are ``u_cfg.gen_resp[*].data[*]``, where the estimate is 0.20 to 0.35 ns too optimistic.
On ``gen_resp[1].data[1]`` the extracted worst path goes through ``rebuffer12010``, and the estimated worst
path goes through other buffers. The output net of ``rebuffer12010`` (``net12002``) has 96 fF of wire after
extraction against 85 fF in the fitted estimate, so the net is longer after detailed routing than its global
route. The other four are ``u_dn_rx.seq_next[35..38]``, where the
estimate is 0.21 ns too pessimistic. The two groups differ in sign, so no common change of layer RC can bring
both within 0.2 ns. Per net, the fitted estimate over extraction is between 0.82 and 1.21 for 80% of the nets
above 20 fF. The largest shortfall is 72 fF on ``net11170``.

``make rc-check-case`` scales every layer capacitance of the committed file by 1.25 and shows the check
failing as it must::

   FAIL overall capacitance error +25.0% is beyond 10%

Not checked: the fast and typical corners, hold, and the ``shift`` mode. Nor were the fitted values tried in
the flow's stages, whose settings still source the platform's ``setRC.tcl``. Coupling capacitance is grounded
on the extracted side. No resistance below x0.2 was tried. The 0.2 ns requirement still needs a cause to be
found for the ``u_cfg`` and ``u_dn_rx`` nets that detailed routing lengthens or shortens beyond their global
routes. The design's ``signoff`` command was not run for this record.
