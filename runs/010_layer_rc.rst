Run 010: layer RC of every estimate, fitted to sign-off's extraction
=====================================================================

Every layout stage estimates wire parasitics, at placement from the cells' positions and at global route from
the global routes, and repairs timing on them. Until this run the stages read the platform's ``setRC.tcl``,
and the values of run 004 were only compared, never used. The flow now takes ``flow/layer_rc.tcl`` as
``LAYER_PARASITICS_FILE`` at every stage, and ``make rc-fit`` writes that file from a routed block. The fit was
made twice: first on the layout of run 003 (``build/flow``, global routes and DEF of 2026-12-21 08:24 and
08:25 UTC), then on a layout that the flow built with those first values (``build/flow_rc``, flow of commit
933236c, RTL of fc881ea). The second fit is committed (3b67ca5). Each ``make rc-fit`` took about 90 s with 4
threads, ``make rc-check`` and ``make rc-check-case`` under 20 s.

Reference
---------

The reference is now the extraction that sign-off makes: OpenRCX in OpenROAD on the routed DEF, with the
platform's ``rcx_patterns.rules`` (the kit's nominal ``IHP_rcx_patterns.rules``) and the technology LEF's cut
resistance. On run 003's layout its SPEF equals sign-off's slow SPEF of run 006 except for the date and the
unit line. Sign-off scales all of that capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and
leaves resistance alone. Both sides are therefore compared at the slow corner with the capacitance times 1.12,
sign-off's slow parasitics against the flow's slow estimate. The ends are the 200 worst setup ends of that
reference among flip-flops, memory inputs and outputs, with the functional constraints and propagated clocks.
Its worst end on run 003's layout reads 0.385 ns, as in run 006.

Run 004 compared against the router's own extraction, unscaled. Over the 18,029 two-pin nets its resistance
regresses to 0.44 ohm per um of routed wire and 1.98 ohm per cut, where OpenRCX gives 0.44 ohm per um and
20.05 ohm per cut, and its nominal wire capacitance was 553.3 pF against OpenRCX's 541.8 pF.

Resistance
----------

The platform's values come from a correlation over five other designs and are not the kit's resistance. The
rules give each metal one resistance at its minimum width (0.16 um on Metal1, 0.20 um above), the same at every
spacing, in ohm per nm. The LEF gives a sheet resistance 17% higher and the resistance of one cut.

.. list-table:: Resistance in ohm per um of wire or ohm per cut
   :header-rows: 1

   * - Layer
     - ``setRC.tcl``
     - Rules
     - LEF
     - Routed, as extracted
     - Committed fit
   * - Metal1
     - 8.546
     - 0.688
     - 0.844
     - (no global routes)
     - 0.688
   * - Metal2
     - 2.535
     - 0.440
     - 0.515
     - 0.440
     - 0.440
   * - Metal3
     - 1.543
     - 0.440
     - 0.515
     - 0.442
     - 0.440
   * - Metal4
     - 0.631
     - 0.440
     - 0.515
     - 0.435
     - 0.440
   * - Metal5
     - 0.684
     - 0.440
     - 0.515
     - 0.441
     - 0.440
   * - Via1 to Via4
     - 2.0
     - none
     - 20
     - 20.05
     - 17.10
   * - TopVia1, TopVia2
     - 0.40, 0.22
     - none
     - 4.0, 2.2
     - (not routed)
     - 3.42, 1.88

The platform's layers are 1.4 to 12 times the rules and its cuts a tenth of the LEF's, so no single factor fits
both. The slack score of run 004 also paid for low resistance where the estimate's capacitance is too high (see
below), and its search ran to its lowest step. The layers now keep the rules' values, which the routed wires
reproduce to 1%, and one factor on the LEF's cuts is fitted by least squares on each net's sum of resistors.
It comes out at 0.846 on run 003's layout and 0.855 on the second, because the global routes count 4.48 cuts
per two-pin net where the router places 3.77. Nothing is searched, so no value rests on a bound.

Capacitance
-----------

Each layer's share of every net's capacitance is measured alone, the factors are fitted by least squares over
all nets and one common factor then makes the totals agree. The detailed router moves wire from Metal4 and
Metal5 to Metal2 and Metal3 (28% more routed length there than in the global routes), which the factors take
up. The placement estimate gets the length-weighted mean of the layers in each direction with one factor on
the capacitance.

.. list-table:: Nominal capacitance in fF per um, and its factor on ``setRC.tcl``
   :header-rows: 1

   * - Layer
     - First fit (run 003's layout)
     - Committed fit (``build/flow_rc``)
   * - Metal2
     - 0.137 (x0.811)
     - 0.134 (x0.790)
   * - Metal3
     - 0.176 (x0.964)
     - 0.164 (x0.895)
   * - Metal4
     - 0.129 (x0.777)
     - 0.132 (x0.790)
   * - Metal5
     - 0.140 (x1.637)
     - 0.149 (x1.734)
   * - placement, along x and y
     - 0.166, 0.143
     - 0.166, 0.142

``flow/layer_rc.tcl`` gives the slow corner's values, the nominal fit times 1.12, to every corner. With other
values at the fast corner the router's global-route estimate leaves its own routes for gcell centres. The
same layer values then gave 18% more capacitance, and after fitting the estimate differed from the reference
by up to 0.793 ns at 54 of the 200 ends. On run 003's global-routed block, hold at the fast corner was 0.065 ns
at worst with the slow values and 0.071 ns with the fast ones.

Results
-------

.. list-table:: Global-route estimate against the reference at the slow corner
   :header-rows: 1

   * - Layout
     - Values
     - Error overall
     - Worst end
     - Mean of the size
     - Ends over 0.2 ns
   * - run 003
     - ``setRC.tcl``
     - -16.1%
     - +1.631 ns
     - 0.244 ns
     - 46
   * - run 003
     - run 004's ``layer_rc.tcl`` after ``setRC.tcl``
     - -8.8%
     - +0.808 ns
     - 0.128 ns
     - 37
   * - run 003
     - first fit
     - 0.0%
     - -0.499 ns
     - 0.096 ns
     - 44
   * - run 003
     - committed fit
     - +0.1%
     - -0.663 ns
     - 0.089 ns
     - 35
   * - ``build/flow_rc``
     - ``setRC.tcl``
     - -14.4%
     - +0.813 ns
     - 0.093 ns
     - 20
   * - ``build/flow_rc``
     - first fit, with which it was built
     - +0.4%
     - -0.444 ns
     - 0.063 ns
     - 16
   * - ``build/flow_rc``
     - committed fit
     - 0.0%
     - -0.473 ns
     - 0.068 ns
     - 7

A difference is the estimate's slack less the reference's. The fit meets the capacitance requirement, which the
platform's values miss, but not the 0.2 ns requirement, so ``make rc-check`` fails on both layouts. On
``build/flow_rc``::

   flow/layer_rc.tcl: setup slack of 200 ends, estimate less extraction: worst -0.473 ns at
   u_up_rx.hdr[4]$_DFF_PP0_/D (extracted +1.175 ns), mean of the size 0.068 ns, mean -0.004 ns
   FAIL 7 ends differ by more than 0.2 ns

``make rc-check-case`` raises every layer's capacitance by a quarter and fails as it must, on both layouts::

   FAIL overall capacitance error +25.0% is beyond 10%

Ends beyond 0.2 ns
------------------

With the first fit on run 003's layout the 44 ends are ``u_cfg.gen_resp`` (26), where the estimate is 0.23 to
0.47 ns too optimistic, and ``u_loc_in.count`` (2), the receivers' ``seq_next`` counters (9), reset
synchronizers (6) and one output, where it is 0.20 to 0.50 ns too pessimistic. On ``build/flow_rc``
the 7 are ``u_up_rx.hdr`` (6) and ``u_dn_rx.seq_next[36]``, all too pessimistic. Each path was timed through
the same pins on both sides and the difference taken stage by stage. Nearly all of it sits on a few long
Metal5 nets driven by small cells with slow edges::

   u_cfg.gen_resp[1].data[20]  _06194_ (_24948_/Y)       67.2 fF extracted,  57.0 fF estimated, -0.133 ns
   u_loc_in.count[0]           net8314 (rebuffer8322/Y)  195 fF extracted,   269 fF estimated, +0.166 ns
   u_up_rx.hdr[4]              net6310 (remap13873/Y)    37.6 fF extracted,  57.2 fF estimated, +0.219 ns

The causes that the global routes could hide were checked on these nets. Their routed length is within 2% of
the global routes (``_06194_`` 357 against 360 um, ``net8314`` 1,609 against 1,620 um, ``net6310`` 314 against
310 um), so there are no detours. No cell was resized or moved after global route, and only 7 antenna diodes
were added. Pin access shows in the cut count, which the via factor takes up, and the change of layers is taken
up by the capacitance factors.

What remains is the capacitance that a net's neighbours give it. The long ``u_cfg.gen_resp`` nets run beside
other wires over much of their length, and 43 to 72% of their capacitance is coupling (nominal: ``_06194_`` 24.5
of 57.4 fF, and ``_05095_`` 48.0 of 66.9 fF and ``net12002`` 63.5 of 95.7 fF, which cross the crowded middle of
the core between the memory rows at y 576 to 590 um). ``net8314``, ``net6310`` and the counters' nets run alone,
with 0.1 to 10.8 fF of coupling in 31 to 160 fF. On Metal5 these nets extract to 0.11 to 0.25 fF per um at slow,
against one fitted value of 0.167. Over the nets above 22 fF the extracted capacitance is 0.93 of the estimate
on average where the global routes fill less than 30% of the tracks and 1.06 above 70%. One value per layer
cannot follow this. The requirement needs either a more even density where the long nets run, or stronger
drivers on them, so that their delay depends less on the capacitance.

Flow
----

The stages read the fitted file through ``LAYER_PARASITICS_FILE`` in ``flow/config.mk``. Detailed placement
sources the platform's ``setRC.tcl`` after its own load, so ``flow/place_reports.tcl`` sources the flow's file
again before the placement figures. The file is an input of placement, the clock tree and routing, so a new fit
rebuilds them. The flow was run from synthesis with 4 threads on the RTL of fc881ea, with the first fit in
``build/flow_rc`` (15 minutes) and with ``setRC.tcl`` in ``build/flow_rcbase`` (commit 3b67ca5,
``LAYER_PARASITICS_FILE`` given on the command line). Setup is at the slow corner; placement counts
flip-flops, memories and outputs with ideal clocks.

.. list-table:: Stage figures
   :header-rows: 1

   * - Figure
     - Fitted RC
     - ``setRC.tcl``
   * - setup WNS, placement
     - +0.433 ns
     - +0.319 ns
   * - setup WNS, clock tree
     - +0.623 ns
     - +0.823 ns
   * - setup WNS, global route
     - +0.558 ns
     - +0.672 ns
   * - setup WNS, routed, the flow's own extraction
     - +0.620 ns
     - +0.771 ns
   * - setup WNS, routed, sign-off's extraction (the reference)
     - +0.552 ns
     - +0.621 ns
   * - hold after routing, the flow's own extraction, slow and fast
     - +0.288, +0.065 ns
     - +0.246, +0.081 ns
   * - global route overflow
     - 27 gcell edges
     - 4 gcell edges
   * - cell area
     - 905,257 um2
     - 913,354 um2

With the fitted RC the global-route WNS is within 6 ps of the routed block's WNS at sign-off's extraction, where
``setRC.tcl`` left it 51 ps optimistic. The flow's own extraction after routing is optimistic by 68 and 150 ps,
since it takes about 2 ohm a cut and the nominal capacitance. In this one pair of runs the layout made with the
fitted RC ends 0.069 ns lower at sign-off's extraction, and its global route overflows on 27 gcell edges in the
channel between the upper memories (x 1,894 to 1,915 um, y 914 to 1,094 um) where the other has 4. On the layout
made with ``setRC.tcl`` the committed fit is within 0.1% in capacitance, and 16 ends differ by more than 0.2 ns
(worst +0.560 ns), as with ``setRC.tcl`` (worst +1.680 ns, capacitance -16.0%).

Not checked: hold against sign-off, the fast and typical corners on their own values, the ``shift`` mode, and
whether the overflow and the lower slack come from the RC or from the run's placement. The ``signoff`` command
was not run for this record.
